set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NET HELPERS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The net that a chain starts from: the scan_in pin's net, or the output of the port
# buffer behind it.
proc chain_head {bterm} {
    set net [$bterm getNet]
    while {1} {
        set loads [loads_of $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [output_net $inst]
    }
    return $net
}

# Hands the scan_out pin, and the port buffers in front of it, from its tie cell to the
# chain's last QN.
proc chain_tail {bterm last_net chain} {
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "[$bterm getName] has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match TIE* $master]} break
        if {![string match BUF* $master]} {
            error "[$bterm getName] is driven by $master, not by a tie cell"
        }
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
    $sink disconnect
    if {$sink eq $bterm} {
        port_buffer $bterm $last_net $chain
    } else {
        $sink connect $last_net
    }

    # The tie cell goes once it drives nothing.
    if {![llength [loads_of $net]] && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

# Global placement takes the buffers off tied outputs and puts none back, and a port that
# meets a register with no buffer between fails sign-off. The new buffer stands at the
# pin, and dont_touch keeps the repairs from taking it out again.
proc port_buffer {bterm net chain} {
    set block [$bterm getBlock]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
        scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_port_$chain]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

# Orders a wedge ring by ring, outward or inward, with the bearing alternating.
proc by_rings {wedge outward} {
    set keyed {}
    foreach entry $wedge {
        lassign $entry bearing ring inst
        lappend keyed [list $ring [expr {$ring % 2 ? -$bearing : $bearing}] $inst]
    }
    set direction [expr {$outward ? "-increasing" : "-decreasing"}]
    set keyed [lsort $direction -integer -index 0 [lsort -real -index 1 $keyed]]
    lmap entry $keyed { lindex $entry 2 }
}

# FLOPS BY LOCATION
# Every chain starts and ends at the corner beside the scan pins, so its ends need no
# long wire. The flops are cut by their bearing from that corner into two wedges a chain.
# The chain runs out through the first in rings 5 um wide, taken alternately clockwise and
# anticlockwise, and comes back through the second.
set pin_box [[lindex [[$block findBTerm scan_in\[0\]] getBPins] 0] getBBox]
set corner_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set corner_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set ring 5.0
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $corner_x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $corner_y}]
    set clock [[$inst findITerm CLK] getNet]
    set clock [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    lappend flops [list [expr {atan2($dy, $dx)}] [expr {int(hypot($dx, $dy) / $ring)}] $inst $clock]
}
set flops [lsort -real -index 0 $flops]

# CLOCK-GATE ORDER
# With SCAN_ORDER set to clock_gate, each wedge keeps the flops behind one clock gate
# together, so a chain crosses from one gate's flops to another's about once a gate in
# each wedge. Shift paths between gated branches otherwise need hold buffers (R16: 3,815
# in the eight-bank partition). The wedges stay cut by bearing, so every chain still
# ends beside the scan pins.
set by_gate [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "clock_gate"}]

# Orders a wedge gate by gate, each gate's flops ring by ring. The gates follow the mean
# ring of their flops in the wedge, and their sweeps alternate in and out so that the
# last one runs the wedge's own way.
proc by_gates {wedge outward} {
    set members [dict create]
    foreach entry $wedge {
        dict lappend members [lindex $entry 3] $entry
    }
    set keyed {}
    dict for {clock entries} $members {
        set rings [lmap entry $entries { lindex $entry 1 }]
        lappend keyed [list [expr {double([tcl::mathop::+ {*}$rings]) / [llength $rings]}] $clock]
    }
    set direction [expr {$outward ? "-increasing" : "-decreasing"}]
    set keyed [lsort $direction -real -index 0 $keyed]
    set order {}
    set count [llength $keyed]
    for {set index 0} {$index < $count} {incr index} {
        set sweep [expr {($count - 1 - $index) % 2 ? !$outward : $outward}]
        lappend order {*}[by_rings [dict get $members [lindex $keyed $index 1]] $sweep]
    }
    return $order
}

# CHAINS
set chains 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        incr chains
    }
}
if {!$chains || ![llength $flops]} {
    error "nothing to stitch: $chains scan inputs, [llength $flops] scan flops"
}
set wedge [expr {([llength $flops] + 2 * $chains - 1) / (2 * $chains)}]

# Each QN feeds the next SI, so a chain inverts at every stage. The order goes to
# scan_chains.txt beside the databases.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {2 * $chain * $wedge}]
    set order [expr {$by_gate ? "by_gates" : "by_rings"}]
    set members [concat \
        [$order [lrange $flops $first [expr {$first + $wedge - 1}]] 1] \
        [$order [lrange $flops [expr {$first + $wedge}] [expr {$first + 2 * $wedge - 1}]] 0]]
    set net [chain_head [$block findBTerm scan_in\[$chain\]]]
    foreach flop $members {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "[$flop getName] is stitched already"
        }
        $si connect $net
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_${chain}_[$flop getId]"]
            $qn connect $net
        }
        puts $record "$chain [$flop getName]"
    }
    chain_tail [$block findBTerm scan_out\[$chain\]] $net $chain
    puts "Scan chain $chain: [llength $members] flops"
}
close $record
