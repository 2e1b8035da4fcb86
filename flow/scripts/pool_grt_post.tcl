source [file join [file dirname [info script]] pool_clock_balance.tcl]

# DELAY LINE
# On global-route parasitics the clock ran 15 to 20% slower than the tree builder had it,
# and not alike on both branches, so the line is tuned again before any repair. The
# stage's own repairs are held back for this (SKIP_INCREMENTAL_REPAIR) and follow here.
estimate_parasitics -global_routing
set ::interface_pins [interface_registers]
global_route -start_incremental
lassign [balance_delay_line {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}] line gap
global_route -end_incremental

set report [open $::env(REPORTS_DIR)/5_grt_clock.rpt w]
puts $report [format "delay line %d (before the register tree if positive); partition registers less the middle of the interface registers %.1f ps (slow), %.1f ps (fast)" \
  $line [dict get $gap slow] [dict get $gap fast]]
foreach corner {slow fast} {
  lassign [arrival_spread $::interface_pins $corner] mean earliest latest
  puts $report [format "%s: partition clock pin %.1f ps; %d interface registers mean %.1f, %.1f to %.1f ps" \
    $corner [clock_arrival [get_pins u_cluster0/clk] $corner] [llength $::interface_pins] \
    $mean $earliest $latest]
}

# REPAIR
# The stock stage's order: limits, then timing, each followed by placement and routing of
# what it changed.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

foreach corner {slow fast} {
  puts $report [format "%s after repair: setup worst %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" \
    $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
