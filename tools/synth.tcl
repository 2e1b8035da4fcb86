# ARGUMENTS
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
if {$top eq "" || $out_dir eq "" || $sdc eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES.."
}
file mkdir $out_dir

# THREADS
set threads 6
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

# LIBRARIES
# Slow corner only. The first library sets the time unit (ps), so the macros, whose views
# are in ns, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {RVT LVT SLVT}
foreach flavour $flavours {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty [list \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeregfile_64x64.lib \
    $lib_dir/fakeram7_256x32.lib]

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram_256x128.lef \
    $lef_dir/fakeregfile_64x64.lef \
    $lef_dir/fakeram7_256x32.lef]

# CELLS
# Tiny cells crowd the routing. Scan flops come in by the swap after the floorplan, and
# DFFHQx4 has no scan twin, so every flop is a DFFHQN. Clock gates stay where the RTL puts
# them.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    SDF* ICG* \
    DFFHQx4* DFFLQ* DFFASRHQN* \
    DHL* DLL*]

# DESIGN
# A hardened partition is a black box in the levels above it. A configuration other than
# the release names its cells by macros, which SYNTH_DEFINES sets, and its partition cell
# in SYNTH_PARTITIONS.
set partitions {cluster}
if {[info exists ::env(SYNTH_PARTITIONS)]} {
    set partitions $::env(SYNTH_PARTITIONS)
}
set boxes {}
foreach partition $partitions {
    if {$partition ne $top} {
        lappend boxes -blackbox $partition
    }
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$boxes {*}$defines $rtl_files

# The register policy keeps every register of the RTL under its name, and the registers
# are stored uninverted, so the equivalence and RTL checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

link_design $top
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -effort medium -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
