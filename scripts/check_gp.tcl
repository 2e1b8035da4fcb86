source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set faults {}

proc fault {check message} {
    global faults
    lappend faults $check
    puts "GATE $check: $message"
}

# Lists a few names, so that a broken database does not flood the log.
proc some {names} {
    set shown [lrange $names 0 9]
    if {[llength $names] > 10} {
        lappend shown "and [expr {[llength $names] - 10}] more"
    }
    return [join $shown ", "]
}

# UNCONSTRAINED ENDPOINTS
set report $::env(REPORTS_DIR)/gate_gp_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set lines [split [string trim [read $channel]] \n]
close $channel
set endpoints [lmap line [lrange $lines 1 end] { string trim $line }]
if {[llength $lines] && [lindex $lines 0] ne ""} {
    fault constrained "[lindex $lines 0] [some $endpoints]"
}

# UNMATCHED CONSTRAINTS
# The flow reads the SDC as written once, when the netlist is loaded (1_synth). Later
# stages read the timer's copy, which holds matched objects alone, so a get_* that found
# nothing shows only in the first log. Every stage log is read all the same.
set stage_logs {}
foreach pattern {1_*.log 2_*.log 3_1_*.log 3_2_*.log 3_3_*.log} {
    lappend stage_logs {*}[lsort [glob -nocomplain -directory $::env(LOG_DIR) $pattern]]
}
set sdc_logs {}
set unmatched {}
foreach log $stage_logs {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[string match "read_sdc *" $line]} {
            lappend sdc_logs [file tail $log]
        }
        if {[regexp {^\[WARNING STA-[0-9]+\] .* not found\.$} $line]} {
            lappend unmatched "[file tail $log]: $line"
        }
    }
    close $channel
}
if {"1_synth.log" ni $sdc_logs} {
    fault sdc "no 1_synth.log in $::env(LOG_DIR) shows the SDC being read"
}
foreach line $unmatched {
    fault sdc $line
}

# MACROS
# Legal means placed inside the core, origin on the manufacturing grid, every signal pin
# centred on a routing track of its layer, R0 or MY, and no overlap with another macro.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fault macro "the database holds no macro"
}

set tracks [dict create]
foreach macro $macros {
    set name [$macro getName]
    if {![$macro isPlaced]} {
        fault macro "$name is not placed"
        continue
    }

    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macro "$name lies outside the core"
    }

    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        fault macro "$name is off the manufacturing grid at ($x, $y)"
    }

    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
        fault macro "$name is placed $orient"
    }

    set off_track {}
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set layer_name [$layer getName]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {![dict exists $tracks $layer_name]} {
            set track_grid [$block findTrackGrid $layer]
            if {$track_grid eq "NULL"} {
                fault macro "$layer_name has no routing tracks for the pins of $name"
                dict set tracks $layer_name {}
                continue
            }
            if {$horizontal} {
                set positions [$track_grid getGridY]
            } else {
                set positions [$track_grid getGridX]
            }
            dict set tracks $layer_name [lsort -integer -unique $positions]
        }
        set pin_box [$iterm getBBox]
        if {$horizontal} {
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        } else {
            set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
        if {[lsearch -sorted -integer -exact [dict get $tracks $layer_name] $centre] < 0} {
            lappend off_track [$mterm getName]
        }
    }
    if {[llength $off_track]} {
        fault macro "$name has [llength $off_track] pins off the routing tracks: [some $off_track]"
    }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    foreach other [lrange $macros [expr {$first + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault macro "[[lindex $macros $first] getName] overlaps [$other getName]"
        }
    }
}

# SUPPLY PINS
# A power pin must reach a power net and a ground pin a ground net.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    fault supply "[llength $floating] supply pins without their supply net: [some $floating]"
}

# VERDICT
puts "GATE checked [llength $macros] macros, [llength $stage_logs] stage logs, [llength [$block getInsts]] instances"
if {[llength $faults]} {
    puts "GATE FAIL: [llength $faults] faults ([lsort -unique $faults])"
    exit 1
}
puts "GATE PASS"
