# ONE CORNER
# With several corners loaded the fast view took the slow clock to output, which hides
# hold misses at the top, so every view is written in a session of its own.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
    typical $::env(TYPICAL_LIB_FILES)] $corner]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC is the functional one without its driving cells, which the timing model would
# count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so the three SPEF files differ only by the
# session that wrote them.
set spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib

# MEAN CLOCK ARRIVAL
# The port budgets count from the mean clock arrival over the partition's registers, while
# the view gives only the shortest and longest tree inside. The slow session writes the
# mean early and late arrival, with the clock pin's slew that they were read at, for the
# top's budget repair.
if {$corner eq "slow"} {
    set early {}
    set late {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $early]} {
        error "no register of the partition is clocked"
    }
    set stream [open $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_slow_tree.txt w]
    puts $stream "clock_slew_ps [get_property [get_ports clk] slew_max]"
    puts $stream "registers [llength $early]"
    puts $stream "early_mean_ps [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]"
    puts $stream "late_mean_ps [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]"
    close $stream
}
