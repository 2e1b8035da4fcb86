# The tree is routed on M4 to M7, and the platform's clock wire values (51 ohm/um) are far
# from those of M5 (19), which overstated the insertion delay.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCKS
# The partitions and the SRAMs come off the clock, so that the tree builder makes the
# register tree alone. Left on, it put them on a macro tree of their own, clocked far from
# the registers. The tree hook hangs them back.
set ::macro_clock_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# POINT OF DIVERGENCE
# Every branch starts at one buffer in the middle of the four partition clock pins, which
# the mirrored copies put at the die centre. A second buffer there drives the register
# tree, which the tree builder then makes under it.
set partition_pins {}
foreach entry $::macro_clock_pins {
  if {[string match u_cluster* [lindex $entry 0]]} {
    lappend partition_pins [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]
  }
}
if {[llength $partition_pins] != 4} {
  error "found [llength $partition_pins] partition clock pins on clk, not 4"
}
set ::clock_centre {0.0 0.0}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  lset ::clock_centre 0 [expr {[lindex $::clock_centre 0] + ([$box xMin] + [$box xMax]) / 8.0 / $dbu}]
  lset ::clock_centre 1 [expr {[lindex $::clock_centre 1] + ([$box yMin] + [$box yMax]) / 8.0 / $dbu}]
}
lassign $::clock_centre centre_x centre_y

set strong [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]
set ::clock_cells {}
lappend ::clock_cells [insert_buffer -buffer_cell $strong -net clk -location $::clock_centre \
  -buffer_name clock_registers -net_name clock_registers]
lappend ::clock_cells [insert_buffer -buffer_cell $strong -net clk -location $::clock_centre \
  -buffer_name clock_divergence -net_name clock_divergence]

# TRUNK
# The trunk runs from the clock pin at the west mouth along the middle of the west channel,
# with a repeater every 50 um.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set step 50.0
for {set x [expr {$centre_x - $step}]} {$x > $pin_x + $step / 2.0} {set x [expr {$x - $step}]} {
  lappend ::clock_cells [insert_buffer -buffer_cell $strong -net clk -location [list $x $centre_y] \
    -buffer_name clock_trunk -net_name clock_trunk]
}

# The tree builder and the repairs keep these cells as they are.
foreach cell $::clock_cells {
  set_dont_touch $cell
}
puts "Clock: [llength $::macro_clock_pins] macro clock pins taken off clk, [llength $::clock_cells] cells from the west mouth to the centre"
