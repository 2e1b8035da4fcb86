source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]
load_design 6_final.odb 6_final.sdc

# The final report reads its SPEF without a corner, which left the fast corner's hold
# a few ps off sign-off's. Each corner reads it here.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING
set report $::env(REPORTS_DIR)/6_routed_timing.rpt
set summary [open $report w]
foreach corner {slow fast} {
    puts $summary [format "%s: setup worst %.1f ps, TNS %.1f ps; hold worst %.1f ps, TNS %.1f ps" \
        $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# CLOCK ARRIVAL
# The insertion delay is the registers' mean arrival, which the top matches with its own
# tree. Port registers must stay within 44 ps of it.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x128"} {
        lappend registers $pin
    }
}
set ports [port_registers]
foreach corner {slow fast} {
    lassign [arrival_spread $registers $corner] mean earliest latest
    puts $summary [format "%s clock arrival, %d registers: mean %.1f, %.1f to %.1f ps" \
        $corner [llength $registers] $mean $earliest $latest]
    lassign [arrival_spread $ports $corner] port_mean port_earliest port_latest
    puts $summary [format "%s clock arrival, %d port registers: mean %.1f, %.1f to %.1f ps, widest %.1f ps from the mean of all" \
        $corner [llength $ports] $port_mean $port_earliest $port_latest \
        [expr {max($port_latest - $mean, $mean - $port_earliest)}]]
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

report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -format end >> $report
report_checks -corner slow -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report
report_clock_skew -corner slow >> $report
report_clock_skew -hold -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
