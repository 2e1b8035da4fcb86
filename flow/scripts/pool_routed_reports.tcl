source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] pool_clock_balance.tcl]
load_design 6_final.odb 6_final.sdc

# The final report reads its SPEF without a corner. Each corner reads it here, and the
# SDC is read again so that the port budgets count from this layout's mean arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(POOL_SDC)

# TIMING
set report $::env(REPORTS_DIR)/6_routed_timing.rpt
set summary [open $report w]
foreach corner {slow fast} {
  puts $summary [format "%s: setup worst %.1f ps, TNS %.1f ps; hold worst %.1f ps, TNS %.1f ps" \
    $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# CLOCK ARRIVAL
# Top registers, the top registers at the partitions' pins, and the partitions' registers
# as their views give them. Macros and clock gates are no registers of the tree.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend registers $pin
  }
}
set ::interface_pins [interface_registers]
set gap [clock_gaps]
foreach corner {slow fast} {
  lassign [arrival_spread $registers $corner] mean earliest latest
  lassign [arrival_spread $::interface_pins $corner] interface_mean interface_earliest interface_latest
  puts $summary [format "%s clock arrival: %d top registers mean %.1f, %.1f to %.1f ps; %d interface registers mean %.1f, %.1f to %.1f ps; partition clock pin %.1f ps; partition registers less the middle of the interface registers %.1f ps" \
    $corner [llength $registers] $mean $earliest $latest [llength $::interface_pins] \
    $interface_mean $interface_earliest $interface_latest \
    [clock_arrival [get_pins u_cluster0/clk] $corner] [dict get $gap $corner]]
}

# CELLS
set cells 0
set hold_buffers 0
set slvt 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary [format "cells %d (hold buffers %d), SLVT %d (%.1f%%), cell area %.0f um2" \
  $cells $hold_buffers $slvt [expr {100.0 * $slvt / $cells}] $area]
close $summary

report_checks -corner slow -path_delay max -group_path_count 30 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 30 -format end >> $report
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -corner fast -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
