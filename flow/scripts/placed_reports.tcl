source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/placed.def

# TIMING
# Setup at the slow corner, hold at the fast one, with placement parasitics.
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set summary [open $report w]
puts $summary [format "setup worst slack (slow): %.1f" [worst_slack -max -corner slow]]
puts $summary [format "hold worst slack (fast): %.1f" [worst_slack -min -corner fast]]

# CELLS
# Taps, fill and the banks are left out of the count.
set cells 0
set flops 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match SDFH* [$master getName]]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts $summary [format "cells %d, scan flops %d, SLVT %d (%.1f%%)" $cells $flops $slvt \
    [expr {100.0 * $slvt / $cells}]]
close $summary
report_tns -max >> $report
report_checks -corner slow -path_delay max -group_path_count 30 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
