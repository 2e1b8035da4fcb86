set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The nets from a net back through the buffers and inverter pairs that timed placement put
# on it, the first last; the last is NULL if the inverters do not pair up.
proc behind_buffers {net} {
  set nets [list $net]
  set inverted 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match *BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  if {$inverted} {
    lappend nets NULL
  }
  return $nets
}

# Hands an output port from the tie cell that the RTL gave it to a new net. The port's own
# buffer stays in front of it; the tie cell, and any buffers behind the port buffer, are
# removed once they drive nothing.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set sink $bterm
  set old [$bterm getNet]
  set driver [driver_of $old]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set old [$sink getNet]
  }
  $sink disconnect
  $sink connect $net
  while {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set driver [driver_of $old]
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      error "$name was driven by $master, not by a tie cell"
    }
    set next NULL
    if {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
  }
}

# The net that a top chain starts from: behind the port's own buffer, which a port without
# loads did not get from placement and gets here, beside its pin.
proc chain_start {name} {
  set block [ord::get_db_block]
  set net [port_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads]} {
    error "$name already has loads"
  }
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set base [string map {\[ _ \] ""} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${base}_buffer"]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${base}_buffered"]
  [$buffer findITerm Y] connect $output
  return $output
}

# PARTITION CHAINS
# Chain k of partition c runs from scan_in[4c+k], which the RTL ties to it, to
# scan_out[4c+k].
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(POOL_PARTITION_CELL)} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
set partition_chains 0
foreach mterm [[[$block findInst [lindex $partitions 0]] getMaster] getMTerms] {
  if {[string match scan_in* [$mterm getName]]} {
    incr partition_chains
  }
}
set long_nets {}
foreach name $partitions {
  set inst [$block findInst $name]
  if {![regexp {(\d+)$} $name -> index]} {
    error "partition $name carries no number"
  }
  for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set port [expr {$partition_chains * $index + $chain}]
    set nets [behind_buffers [[$inst findITerm "scan_in\[$chain\]"] getNet]]
    if {[lindex $nets end] ne [port_net "scan_in\[$port\]"]} {
      error "$name/scan_in\[$chain\] is not tied to scan_in\[$port\]"
    }
    lappend long_nets {*}$nets
    set output [$inst findITerm "scan_out\[$chain\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${port}_partition"]
      $output connect $net
    }
    drive_port "scan_out\[$port\]" $net
    lappend long_nets $net
  }
}

# TOP FLOPS BY LOCATION
# Top chains start and end at the scan pins at the west mouth. The flops are cut by their
# bearing from there into two wedges a chain, and each chain runs out through the first
# wedge in rings 5 um wide, taken alternately clockwise and anticlockwise, and comes back
# through the second.
set first_chain [expr {[llength $partitions] * $partition_chains}]
set chains 0
while {[$block findBTerm "scan_in\[[expr {$first_chain + $chains}]\]"] ne "NULL"} {
  incr chains
}
set pin_box [[lindex [[$block findBTerm "scan_in\[$first_chain\]"] getBPins] 0] getBBox]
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
if {!$chains || ![llength $flops]} {
  error "nothing to stitch: $chains top scan inputs, [llength $flops] scan flops"
}
set flops [lsort -real -index 0 $flops]

# CLOCK-GATE ORDER
# With SCAN_ORDER set to clock_gate, each wedge keeps the flops behind one clock gate
# together, so a chain crosses from one gate's flops to another's about once a gate in
# each wedge (R16: 2,479 hold buffers on the top's shift paths). The wedges stay cut by
# bearing, so every chain still ends beside the scan pins.
set by_gate [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "clock_gate"}]
set wedge [expr {([llength $flops] + 2 * $chains - 1) / (2 * $chains)}]

proc by_rings {wedge outward} {
  set keyed [lmap entry $wedge {
    lassign $entry bearing ring inst
    list $ring [expr {$ring % 2 ? -$bearing : $bearing}] $inst
  }]
  set direction [expr {$outward ? "-increasing" : "-decreasing"}]
  lmap entry [lsort $direction -integer -index 0 [lsort -real -index 1 $keyed]] {
    lindex $entry 2
  }
}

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

# TOP CHAINS
# Each QN feeds the next SI, so the chain inverts at every stage. The order goes to
# scan_chains.txt beside the databases.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set start [expr {2 * $chain * $wedge}]
  set order [expr {$by_gate ? "by_gates" : "by_rings"}]
  set members [concat \
    [$order [lrange $flops $start [expr {$start + $wedge - 1}]] 1] \
    [$order [lrange $flops [expr {$start + $wedge}] [expr {$start + 2 * $wedge - 1}]] 0]]
  set net [chain_start "scan_in\[$port\]"]
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$flop getName] is stitched already"
    }
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${port}_[$flop getId]"]
      $output connect $net
    }
    puts $record "$port [$flop getName]"
  }
  drive_port "scan_out\[$port\]" $net
  puts "Scan chain $port: [llength $members] flops"
}
close $record

# The partition chains cross half the die between the scan pins at the west mouth and the
# partitions' scan pins beside the spine, with 115 ps to do it in at the func clock (485 ps
# outside the pool, 600 outside the partition). They take the fast layers.
set_net_routing -layers M6-M7 [lmap net $long_nets { get_nets [$net getName] }]

# Every scan flop is on a chain, and no scan output is left on a tie cell.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is on no chain"
  }
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "[$bterm getName] is still tied"
    }
  }
}

# SUPPLIES
global_connect
