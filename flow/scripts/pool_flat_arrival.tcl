source [file join [file dirname [info script]] clock_arrival.tcl]

# LEVELS
# Both netlists flat, each partition copy with its own parasitics, every corner in one
# session: a clock arrival reads the corner it names. The partition's Liberty view is not
# read, so that the copies link to its netlist.
define_corners slow fast
foreach corner {slow fast} {
  set key [string toupper $corner]_LIB_FILES
  foreach library $::env($key) {
    if {![string match */$::env(POOL_PARTITION_CELL)_*.lib $library]} {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {![string match */$::env(POOL_PARTITION_CELL).lef $lef]} {
    read_lef $lef
  }
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(DESIGN_NAME)

set ::clock_tree_built 1
read_sdc $::env(POOL_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SPEF)
  for {set copy 0} {$copy < 4} {incr copy} {
    read_spef -corner $corner -path u_cluster$copy [dict get [list slow $::env(PARTITION_SLOW_SPEF) \
      fast $::env(PARTITION_FAST_SPEF)] $corner]
  }
}

# PORT REGISTERS
# The partition registers that a functional partition pin reaches or is reached from, and
# the top registers on the other side of the same pins. Scan is held off in the func mode,
# and reset reaches every register of a partition, so inside it counts only as the top's
# reset flops.
proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match *SDFH* [get_property $cell ref_name]] || [string match *DFF* [get_property $cell ref_name]]} {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin]} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  dict values $found
}

set groups {}
set top_pins {}
for {set copy 0} {$copy < 4} {incr copy} {
  set inputs [get_pins "u_cluster$copy/req_* u_cluster$copy/wr_* u_cluster$copy/ret_valid u_cluster$copy/ret_bank* u_cluster$copy/ret_word* u_cluster$copy/ret_plane* u_cluster$copy/rst_n"]
  set outputs [get_pins "u_cluster$copy/rsp_* u_cluster$copy/ret_free*"]
  set functional [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] */rst_n]
  set inside [registers_of [concat [get_fanout -from [get_pins $functional] -endpoints_only] \
    [get_fanin -to $outputs -startpoints_only]]]
  set outside [registers_of [concat [get_fanin -to $inputs -startpoints_only] \
    [get_fanout -from $outputs -endpoints_only]]]
  dict set groups u_cluster$copy $inside
  lappend top_pins {*}$outside
}
dict set groups top [dict values [dict create {*}[concat {*}[lmap pin $top_pins { list [get_full_name $pin] $pin }]]]]

# SPREAD
# Every group against the mean of all of them together, at each corner.
set report [open $::env(FLAT_REPORT) w]
foreach corner {slow fast} {
  set times {}
  set all {}
  dict for {name pins} $groups {
    set list [lmap pin $pins { clock_arrival $pin $corner }]
    dict set times $name $list
    lappend all {*}$list
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $report [format "%s: %d port registers, mean %.1f ps, %.1f to %.1f ps, widest %.1f ps from the mean" \
    $corner [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {max([tcl::mathfunc::max {*}$all] - $mean, $mean - [tcl::mathfunc::min {*}$all])}]]
  dict for {name list} $times {
    puts $report [format "  %-11s %5d registers, %.1f to %.1f ps, mean %.1f ps" $name [llength $list] \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] \
      [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
  }
}
close $report
