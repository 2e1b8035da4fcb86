source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# REGISTER GROUPS
# Names are matched without the escapes of the netlist.
proc registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

set request_port [registers {^request_}]
set bank_request [registers {^bank\[\d+\]\.table_bank\.(index|select|grant|plane|access)}]
set plane_read [registers {^bank\[\d+\]\.table_bank\.select}]
set retire_port [registers {^retires\.(bank|word|plane_)}]
set retire_free [registers {^retires\.ret_free}]
set write_port [registers {^updates\.}]
set response_port [registers {^responses\.}]
set banks [get_cells -filter "ref_name == fakeram_256x128"]
if {[llength $banks] == 0} {
    error "no bank macro"
}

# LEGS
# Request: edge 3 to 4, across the request crossbar. Plane: edge 4 to 5, the valid-plane
# read of a lookup. Write: edge 4 to 5, from the write port registers to the bank pins.
# Response: edge 5 to 6, from the bank's read and the valid planes through the filter and
# the response crossbar. Retire: the free-set read of a retire, from its port registers
# through the planes and back.
set report [open $::env(REPORTS_DIR)/3_legs.rpt w]
foreach {leg from to} [list \
        request $request_port $bank_request \
        plane $bank_request $plane_read \
        write $write_port $banks \
        response $banks $response_port \
        retire $retire_port $retire_free] {
    set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no timed path for the $leg leg"
    }
    set path [lindex $paths 0]
    set line [format "LEG %s worst slack %.1f ps from %s to %s" $leg [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
}
close $report
foreach {leg from to} [list \
        request $request_port $bank_request \
        plane $bank_request $plane_read \
        write $write_port $banks \
        response $banks $response_port \
        retire $retire_port $retire_free] {
    report_checks -from $from -to $to -path_delay max -corner slow -fields {fanout capacitance slew} \
        -digits 1 >> $::env(REPORTS_DIR)/3_legs.rpt
}
puts [format "setup worst slack (slow): %.1f" [worst_slack -max -corner slow]]

# TRIAL GLOBAL ROUTE
# The clock is routed as a plain net here, which overstates its share.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_legs_congestion.rpt

# CONGESTION BY REGION
# Each overflowed gcell of the report counts where its centre lies: over a bank, in a pin
# channel (between two banks, within the rows of banks), or elsewhere.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend bank_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        { expr {double($value) / $dbu} }]
}
set row_low [tcl::mathfunc::min {*}[lmap box $bank_boxes { lindex $box 1 }]]
set row_high [tcl::mathfunc::max {*}[lmap box $bank_boxes { lindex $box 3 }]]
set row_left [tcl::mathfunc::min {*}[lmap box $bank_boxes { lindex $box 0 }]]
set row_right [tcl::mathfunc::max {*}[lmap box $bank_boxes { lindex $box 2 }]]

set counts [dict create banks 0 channels 0 elsewhere 0]
set stream [open $::env(REPORTS_DIR)/3_legs_congestion.rpt]
while {[gets $stream line] >= 0} {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set region elsewhere
    foreach box $bank_boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set region banks
        }
    }
    if {$region eq "elsewhere" && $x > $row_left && $x < $row_right && $y >= $row_low && $y <= $row_high} {
        set region channels
    }
    dict incr counts $region
}
close $stream
set total [tcl::mathop::+ {*}[dict values $counts]]
set line [format "CONGESTION %d overflowed gcells: %d over banks, %d in pin channels, %d elsewhere" \
    $total [dict get $counts banks] [dict get $counts channels] [dict get $counts elsewhere]]
puts $line
set report [open $::env(REPORTS_DIR)/3_legs.rpt a]
puts $report $line
close $report

# OUTLINE FOR THE MAP
set stream [open $::env(REPORTS_DIR)/3_legs_outline.txt w]
set die [[ord::get_db_block] getDieArea]
puts $stream [concat die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    { expr {double($value) / $dbu} }]]
foreach box $bank_boxes {
    puts $stream [concat bank $box]
}
close $stream
