source [file join [file dirname [info script]] clock_arrival.tcl]

# CONSTRAINTS AGAIN
# With the tree built the SDC propagates the clock and counts the port budgets from the
# mean arrival at the registers.
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
estimate_parasitics -placement

# BANK CLOCKS
# The tree builder hangs each bank on the register tree through a buffer of its own. A
# bank clocked far from its registers would turn its 50 ps input hold into hundreds of
# hold buffers, so one outside the registers' range by more than 20 ps stops the stage.
set banks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
if {![llength $banks]} {
    error "no bank clock pin found"
}
set bank_names [lmap pin $banks { get_full_name $pin }]
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $bank_names} {
        lappend registers $pin
    }
}
set report $::env(REPORTS_DIR)/4_cts_tree.rpt
set stream [open $report w]
foreach corner {slow fast} {
    lassign [arrival_spread $registers $corner] mean earliest latest
    puts $stream [format "%s registers: mean %.1f, %.1f to %.1f ps" $corner $mean $earliest $latest]
    foreach pin $banks {
        set time [clock_arrival $pin $corner]
        puts $stream [format "%s %s: %.1f ps" $corner [get_full_name $pin] $time]
        if {$time < $earliest - 20 || $time > $latest + 20} {
            close $stream
            error [format "%s is clocked at %.1f ps, outside the registers' %.1f to %.1f ps" \
                [get_full_name $pin] $time $earliest $latest]
        }
    }
    lassign [arrival_spread [port_registers] $corner] mean earliest latest
    puts $stream [format "%s port registers: mean %.1f, %.1f to %.1f ps" $corner $mean $earliest $latest]
}

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

puts $stream [format "setup worst slack: %.1f ps" [worst_slack -max]]
puts $stream [format "hold worst slack: %.1f ps" [worst_slack -min]]
close $stream
report_clock_skew -corner slow >> $report
report_clock_skew -hold -corner fast >> $report
report_tns >> $report
