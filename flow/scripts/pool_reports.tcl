source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/placed.def

# TIMING
# Setup at the slow corner with placement parasitics and ideal clocks.
set report $::env(REPORTS_DIR)/3_pool_timing.rpt
set summary [open $report w]
puts $summary [format "setup worst slack: %.1f" [worst_slack -max]]
puts $summary [format "setup total negative slack: %.1f" [total_negative_slack -max]]
puts $summary [format "hold worst slack: %.1f" [worst_slack -min]]

# Without a timing view the partition is a black box, and no path into it is timed.
set views [llength [get_lib_cells -quiet */$::env(POOL_PARTITION_CELL)]]
puts $summary "partition timing views: [expr {$views ? "loaded" : "none, paths into the partitions are untimed"}]"
close $summary
report_checks -path_delay max -group_path_count 40 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CONGESTION
# A global route on the placed cells, which is not kept.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_pool_congestion.rpt
