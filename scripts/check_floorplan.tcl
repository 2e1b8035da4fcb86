# RULES OF THE FLOORPLAN
# The floorplan starts the core at the target utilization, and the flow then adds port,
# repair and hold buffers (about two points by the end of placement), hence the uneven
# band. Pins may take half the tracks of their layer along an edge, so that every pin
# keeps a free track beside it.
set top_layer M5
set utilization_below 1.0
set utilization_above 6.0
set pin_channel 14.0
set spine_gap 30.0
set track_share 0.5
set macro_orients {R0 MY}
set pin_rules {
    clk   {east {M4}}
    req_* {east {M2 M4}}
    wr_*  {east {M2 M4}}
    ret_* {east {M2 M4}}
    rsp_* {east {M2 M4}}
    rst_n {south {M3}}
    scan_* {south {M3}}
}

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT $text"
}

proc um {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

# Flow settings, from the lines 'export NAME = VALUE' of the configuration.
proc read_settings {path} {
    set settings {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
    return $settings
}

proc side_of {block box} {
    set die [$block getDieArea]
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

# Follows a net through buffers and inverters to the scan inputs and scan outputs it feeds.
proc scan_targets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc check {} {
    global top_layer utilization_below utilization_above pin_channel spine_gap track_share
    global macro_orients pin_rules

    foreach name {DEF CONFIG FLOW_HOME} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set settings [read_settings $::env(CONFIG)]
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour [dict get $settings ASAP7_USE_VT] {
        read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
    }
    foreach lef [dict get $settings ADDITIONAL_LEFS] {
        read_lef [string map [list {$(PLATFORM_DIR)} $platform] $lef]
    }
    read_def $::env(DEF)

    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # ROUTING LAYERS
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set flow_top [dict get $settings MAX_ROUTING_LAYER]
    if {[[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
        fault "the flow routes up to $flow_top, above $top_layer"
    }

    # The layout's wiring, read from the DEF text: every routed or supply segment names its
    # layer.
    set above {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            lappend above [$layer getName]
        }
    }
    set file [open $::env(DEF)]
    set section {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(SPECIALNETS|NETS|PINS)\s} $line -> section]} continue
        if {[regexp {^\s*END\s+(SPECIALNETS|NETS|PINS)} $line]} {
            set section {}
            continue
        }
        if {$section eq ""} continue
        foreach word [regexp -all -inline {\S+} $line] {
            if {$word in $above} {
                fault "the DEF's $section use $word: [string trim $line]"
                set section {}
                break
            }
        }
    }
    close $file

    # MACROS
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            if {[$inst getOrient] ni $macro_orients} {
                fault "[$inst getName] is placed [$inst getOrient], not R0 or MY"
            }
            set box [$inst getBBox]
            if {[um $block [expr {[$die xMax] - [$box xMax]}]] < $spine_gap} {
                fault "[$inst getName] ends less than $spine_gap um from the spine edge"
            }
        }
    }
    if {![llength $macros]} {
        fault "no bank macro in the layout"
    }

    # Pin edges face each other across a pin channel: in R0 the pins are on the west edge of
    # a bank, in MY on its east edge. Each channel keeps a blockage at its mouth, and no row
    # runs into a bank's halo.
    set channels {}
    foreach inst $macros {
        set box [$inst getBBox]
        set facing 0
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0"} {
                set gap [um $block [expr {[$other_box xMin] - [$box xMax]}]]
                set channel [list [$box xMax] [$other_box xMin] [$box yMin]]
            } elseif {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY"} {
                set gap [um $block [expr {[$box xMin] - [$other_box xMax]}]]
                set channel [list [$other_box xMax] [$box xMin] [$box yMin]]
            } else {
                continue
            }
            if {abs($gap - $pin_channel) < 0.1 && [$box yMin] == [$other_box yMin]} {
                set facing 1
                dict set channels $channel 1
            }
        }
        if {!$facing} {
            fault "[$inst getName] has no bank facing its pins across a $pin_channel um channel"
        }
    }

    # KEEP-OUTS
    foreach channel [dict keys $channels] {
        lassign $channel left right bottom
        set found 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] == $bottom} {
                set found 1
            }
        }
        if {!$found} {
            fault [format "no blockage at the mouth of the pin channel at x %.2f um" [um $block $left]]
        }
    }

    set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
    set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
    foreach inst $macros {
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $halo_x}]
        set right [expr {[$box xMax] + $halo_x}]
        set bottom [expr {[$box yMin] - $halo_y}]
        set top [expr {[$box yMax] + $halo_y}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < $right && [$row_box xMax] > $left
                    && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
                fault "row [$row getName] runs into the halo of [$inst getName]"
                break
            }
        }
    }

    # UTILIZATION
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE"} {
            set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
        }
    }
    set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
    set utilization [expr {100.0 * $area / $core_area}]
    set target [dict get $settings CORE_UTILIZATION]
    puts [format "utilization %.1f%% (target %s%%)" $utilization $target]
    if {$utilization < $target - $utilization_below || $utilization > $target + $utilization_above} {
        fault [format "utilization %.1f%% is off the target of %s%%" $utilization $target]
    }

    # PINS
    set counts {}
    set east {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            fault "port $name has [llength $pins] pins"
            continue
        }
        set rule {}
        foreach {pattern expected} $pin_rules {
            if {[string match $pattern $name]} {
                set rule $expected
                break
            }
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set side [side_of $block $box]
        if {![llength $rule]} {
            fault "port $name has no pin rule"
            continue
        }
        lassign $rule want_side want_layers
        if {$side ne $want_side || $layer ni $want_layers} {
            fault "port $name is on the $side edge on $layer, not on the $want_side edge on $want_layers"
        }
        dict incr counts "$side $layer"
        if {$side eq "east" && [string match rsp_* $name]} {
            lappend east [list [$box yMin] $layer $name]
        }
    }

    # Responses alternate between M2 and M4 along the spine edge.
    set previous {}
    foreach entry [lsort -integer -index 0 $east] {
        lassign $entry y layer name
        if {$layer eq $previous} {
            fault "response pin $name is on $layer, as is the pin before it"
            break
        }
        set previous $layer
    }

    # Pins of a layer on an edge may take at most a share of its tracks there.
    dict for {key count} $counts {
        lassign $key side layer
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        if {$side in {east west}} {
            set tracks [llength [$grid getGridY]]
        } else {
            set tracks [llength [$grid getGridX]]
        }
        puts "pins on the $side edge on $layer: $count of $tracks tracks"
        if {$count > $track_share * $tracks} {
            fault "$count pins on the $side edge on $layer, over [expr {int($track_share * 100)}]% of its $tracks tracks"
        }
    }

    # SCAN CHAINS
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] 0
        }
    }
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
        incr chains
        set net [$bterm getNet]
        set length 0
        while {1} {
            if {$net eq "NULL"} {
                fault "chain $chain breaks after $length flops"
                break
            }
            set targets [scan_targets $net]
            if {[llength $targets] != 1} {
                fault "chain $chain reaches [llength $targets] scan inputs after $length flops"
                break
            }
            lassign [lindex $targets 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    fault "chain $chain ends at $target"
                }
                break
            }
            set name [$target getName]
            if {[dict get $flops $name]} {
                fault "chain $chain runs through $name a second time"
                break
            }
            dict set flops $name 1
            incr length
            set net [[$target findITerm QN] getNet]
        }
        puts "scan chain $chain: $length flops"
    }
    if {!$chains} {
        fault "no scan_in port"
    }
    set unstitched [llength [lsearch -all [dict values $flops] 0]]
    if {$unstitched} {
        fault "$unstitched scan flops are in no chain"
    }
}

if {[catch check message]} {
    puts "FLOORPLAN CHECK CANNOT RUN: $message"
    exit 2
}
if {[llength $faults]} {
    puts "FLOORPLAN CHECK FAIL: [llength $faults] faults"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
