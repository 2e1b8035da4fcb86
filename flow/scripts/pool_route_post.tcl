# ROUTE AGAIN
# Where a call leaves faults (76 at the spine's east edge beside the mouth in one run,
# where it stopped as the count no longer fell), a further call goes on from its wires, up
# to twice.
proc route_faults {} {
  set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set faults [regexp -all {violation type:} [read $stream]]
  close $stream
  return $faults
}

for {set round 0} {$round < 2 && [route_faults] > 0} {incr round} {
  puts "Detailed routing again: [route_faults] faults left"
  detailed_route {*}$::all_args
}
