set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# PARTITIONS
set partitions [get_cells -filter "ref_name == $::env(POOL_PARTITION_CELL)"]
if {[llength $partitions] != 4} {
  error "expected 4 cluster partitions, found [llength $partitions]"
}
set master [[ord::get_db] findMaster $::env(POOL_PARTITION_CELL)]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set spine [expr {$die_width - 2 * $partition_width}]
if {$spine < 50.0} {
  error "a spine of $spine um is too narrow for the engine and the response merge"
}

# The north copies reach the top edge. The south copies stand on the lowest place that puts
# the pins of an MX copy on the M2 and M4 tracks, as the outline assumed.
proc on_grid {value offset pitch} {
  set steps [expr {($value - $offset) / $pitch}]
  expr {abs($steps - round($steps)) < 1e-4}
}
set row_height 0.27
set south 0.0
for {set step 0} {![on_grid [expr {$south + $partition_height}] 1.08 2.16]} {incr step} {
  if {$step == 8} {
    error "no place puts an MX copy on track"
  }
  set south [expr {$south + $row_height}]
}
set north [expr {$die_height - $partition_height}]
set east [expr {$partition_width + $spine}]

# Cluster c answers requests whose cluster field is c. The spine edge of every copy faces the
# spine, so equal pins face each other across it.
set quadrants [dict create \
  u_cluster0 [list 0.0 $north R0] \
  u_cluster1 [list $east $north MY] \
  u_cluster2 [list 0.0 $south MX] \
  u_cluster3 [list $east $south R180]]

foreach cell $partitions {
  set inst [get_full_name $cell]
  if {![dict exists $quadrants $inst]} {
    error "partition $inst has no quadrant"
  }
  lassign [dict get $quadrants $inst] x y orientation
  place_macro -macro_name $inst -location [list $x $y] -orientation $orientation
}

# Check that every copy lies inside the die and that the channels stay within 12 um.
set boxes {}
foreach cell $partitions {
  set inst [get_full_name $cell]
  set box [[$block findInst $inst] getBBox]
  set llx [expr {double([$box xMin]) / $dbu}]
  set lly [expr {double([$box yMin]) / $dbu}]
  set urx [expr {double([$box xMax]) / $dbu}]
  set ury [expr {double([$box yMax]) / $dbu}]
  if {$llx < 0 || $lly < 0 || $urx > $die_width + 1e-6 || $ury > $die_height + 1e-6} {
    error "partition $inst at ($llx $lly $urx $ury) leaves the die"
  }
  dict set boxes $inst [list $llx $lly $urx $ury]
}
set west_channel [expr {[lindex [dict get $boxes u_cluster0] 1] - [lindex [dict get $boxes u_cluster2] 3]}]
set east_channel [expr {[lindex [dict get $boxes u_cluster1] 1] - [lindex [dict get $boxes u_cluster3] 3]}]
foreach width [list $west_channel $east_channel] {
  if {$width <= 0 || $width > 12.0 + 1e-6} {
    error "a placed channel is $width um high"
  }
}
puts [format "Partitions: spine %.3f um, channels %.3f um (west) and %.3f um (east)" \
  $spine $west_channel $east_channel]

foreach cell $partitions {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}
