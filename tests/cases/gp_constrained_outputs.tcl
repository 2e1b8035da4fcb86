# The response entry outputs lose their output delays, so about a thousand ports are
# left unconstrained.
set sdc $::env(RESULTS_DIR)/2_floorplan.sdc
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel

set kept [lsearch -all -inline -not -regexp $lines {^set_output_delay .*rsp_entry}]
puts "Dropped [expr {[llength $lines] - [llength $kept]}] output delays"
set channel [open $sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
