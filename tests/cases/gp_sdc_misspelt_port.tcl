# The flow SDC is read again with one port pattern misspelt, and the router's output is
# added to the log of the stage that reads the SDC.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set spoilt $::env(RESULTS_DIR)/misspelt.sdc
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
set channel [open $spoilt w]
puts -nonewline $channel [string map {"rsp_hit*" "rsp_hits*"} $text]
close $channel

tee -file $::env(LOG_DIR)/1_synth.log -append [list read_sdc $spoilt]
