source [file join [file dirname [info script]] pool_clock_balance.tcl]

set block [ord::get_db_block]
set strong [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The hand-built cells are held against the tree builder and the repairs, but not against
# the buffers that this hook puts before them.
foreach cell $::clock_cells {
  unset_dont_touch $cell
}
set divergence [get_nets -of_objects [get_pins -of_objects [lindex $::clock_cells 1] -filter "direction == output"]]
set register_root [sta::sta_to_db_inst [lindex $::clock_cells 0]]

# PARTITIONS
# One BUFx12 at the point of divergence drives the four partition clock pins, all at the
# same distance from it.
set partition_pins {}
set sram_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[string match u_cluster* $inst_name]} {
    lappend partition_pins $iterm
  } else {
    lappend sram_pins $iterm
  }
}
set first_load [lindex [get_pins -of_objects $divergence -filter "direction == input"] 0]
set partition_root [insert_buffer -buffer_cell $strong -load_pins $first_load \
  -location $::clock_centre -buffer_name clock_partitions -net_name clock_partitions]
set partition_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $partition_root -filter "direction == output"]]]
foreach iterm $partition_pins {
  $iterm connect $partition_net
}
# Only the first load moved behind the new buffer; it goes back to the point of divergence.
[sta::sta_to_db_pin $first_load] disconnect
[sta::sta_to_db_pin $first_load] connect [sta::sta_to_db_net $divergence]

# UPPER CLOCK NETS
# Every clock net that feeds only clock cells, and the partitions' own, takes the fast
# layers above the crowded spine centre. On the mixed layers that global routing first gave
# them, the register tree came out 20% slower than estimated and 60 ps wide.
set upper_nets [list [sta::sta_to_db_net $divergence] $partition_net]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {![string match clk* [$inst getName]] && ![string match clock_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set feeds_cells 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feeds_cells 0
    }
  }
  if {$feeds_cells} {
    lappend upper_nets $net
  }
}
set_net_routing -layers M6-M7 [lmap net $upper_nets { get_nets [$net getName] }]

# SRAMS
# Each SRAM gets a BUFx12 of its own beside the nearest leaf of the free-running tree whose
# registers stand within 10 ps of the register mean, driven from the same net as that leaf,
# so that it is clocked with the registers around it. Leaves behind a clock gate are passed
# over, since the SRAMs run on the ungated clock, and so are the early leaves that feed the
# clock gates. Each SRAM clock pin loads 25 fF; hung on a leaf, two of them took the slew at
# its registers to 94 ps at the typical corner.
proc free_running {inst root} {
  while {$inst ne $root} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Macros and clock gates are no registers of the tree, as sign-off counts them.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend registers $pin
  }
}

estimate_parasitics -placement
set mean [lindex [arrival_spread $registers slow] 0]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]] || ![free_running $inst $register_root]} continue
  set sink NULL
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [$iterm getInst]
    }
  }
  if {$sink eq "NULL" || ![string match SDFH* [[$sink getMaster] getName]]} continue
  if {abs([clock_arrival [get_pins "[$sink getName]/CLK"] slow] - $mean) <= 10.0} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "no leaf of the free-running tree is within 10 ps of the register mean"
}
set by_sram {}
foreach iterm $sram_pins {
  dict lappend by_sram [[$iterm getInst] getName] $iterm
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name iterms} $by_sram {
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best NULL
  set best_distance 1e18
  foreach leaf $leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2.0 - $x) \
      + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $master "clock_sram[llength [$block getInsts]]"]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
}
global_connect

# DELAY LINE
# The partition's registers sit the view's insertion delay behind its clock pin, and the
# top's interface registers must stand level with them at both corners. Delay cells go in
# front of whichever branch is early. Global routing tunes the line again.
foreach cell [get_cells clock_*] {
  set_dont_touch $cell
}
set ::interface_pins [interface_registers]
detailed_placement
estimate_parasitics -placement
lassign [balance_delay_line {detailed_placement; estimate_parasitics -placement}] line gap

# REPORT
set report [open $::env(REPORTS_DIR)/4_cts_tree.rpt w]
puts $report [format "point of divergence at (%.2f %.2f); delay line %d (before the register tree if positive); partition registers less the middle of the interface registers %.1f ps (slow), %.1f ps (fast)" \
  {*}$::clock_centre $line [dict get $gap slow] [dict get $gap fast]]
foreach corner {slow fast} {
  lassign [arrival_spread $registers $corner] mean earliest latest
  lassign [arrival_spread $::interface_pins $corner] interface_mean interface_earliest interface_latest
  puts $report [format "%s: partition clock pin %.1f ps; top registers mean %.1f, %.1f to %.1f ps; %d interface registers mean %.1f, %.1f to %.1f ps" \
    $corner [clock_arrival [get_pins u_cluster0/clk] $corner] $mean $earliest $latest \
    [llength $::interface_pins] $interface_mean $interface_earliest $interface_latest]
  foreach iterm $sram_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $report [format "%s %s: %.1f ps" $corner $name [clock_arrival [get_pins $name] $corner]]
  }
}
close $report

# CONSTRAINTS AGAIN
# With the tree built the SDC propagates the clock and counts the port budgets from the
# mean arrival at the registers.
set ::clock_tree_built 1
source $::env(POOL_SDC)
source $::env(POOL_FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_cts_tree.rpt a]
foreach corner {slow fast} {
  puts $report [format "%s after repair: setup worst %.1f ps, TNS %.1f ps, hold worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
close $report
