set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# The partitions are placed by now.
set north_west [[$block findInst u_cluster0] getBBox]
set south_west [[$block findInst u_cluster2] getBBox]
set north_east [[$block findInst u_cluster1] getBBox]
set spine_west [expr {double([$north_west xMax]) / $dbu}]
set spine_east [expr {double([$north_east xMin]) / $dbu}]
set mouth_bottom [expr {double([$south_west yMax]) / $dbu}]
set mouth_top [expr {double([$north_west yMin]) / $dbu}]
set mouth [expr {($mouth_bottom + $mouth_top) / 2.0}]

proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# CLOCK
# The clock enters at the mouth of the west channel, where its trunk starts.
place_pin -pin_name clk -layer M4 -location [list 0 $mouth] -force_to_die_boundary

# WEST EDGE, CHANNEL MOUTH
set mouth_ports [concat [ports rst_n] [ports scan_*] [ports epoch_*]]
set_io_pin_constraint -pin_names $mouth_ports \
  -region [format "left:%.3f-%.3f" [expr {$mouth_bottom + 0.5}] [expr {$mouth_top - 0.5}]]

# WEST AND EAST EDGES, OVER THE PARTITIONS
# Only M6 is free over a partition. The pin placer counts a partition's edge as closed on
# every layer, so these pins are placed here, in bands outward from the mouth, on every second
# M6 track (0.064 um pitch, offset 0.016 um). Packets enter north of the mouth and completions
# leave south of it, with one half of the header bus beyond each.
set m6_step 0.128
set m6_offset 0.016
set north_row [expr {ceil(($mouth_top + 0.5 - $m6_offset) / $m6_step)}]
set south_row [expr {floor(($mouth_bottom - 0.5 - $m6_offset) / $m6_step)}]

set header_upper {}
set header_lower {}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit >= 256} {
    lappend header_upper "hdr_in\[$bit\]"
  } else {
    lappend header_lower "hdr_in\[$bit\]"
  }
}
set north_band [concat [ports cfg_in_*] $header_upper]
set south_band [concat [ports cfg_cpl_*] [lreverse $header_lower]]

foreach name $north_band {
  set y [expr {$m6_offset + $north_row * $m6_step}]
  place_pin -pin_name $name -layer M6 -location [list 0 $y] -force_to_die_boundary
  set north_row [expr {$north_row + 1}]
}
foreach name $south_band {
  set y [expr {$m6_offset + $south_row * $m6_step}]
  place_pin -pin_name $name -layer M6 -location [list 0 $y] -force_to_die_boundary
  set south_row [expr {$south_row - 1}]
}
if {$m6_offset + $north_row * $m6_step > $die_height || $south_row < 0} {
  error "the west bands do not fit the edge"
}

# Each hdr_out bit leaves the east edge at the height at which its hdr_in bit enters, so that
# the bus runs straight across the die.
for {set bit 0} {$bit < 512} {incr bit} {
  set box [[$block findBTerm "hdr_in\[$bit\]"] getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name "hdr_out\[$bit\]" -layer M6 -location [list $die_width $y] \
    -force_to_die_boundary
}

# PROCESSOR PORTS
# Processors 0 to 3 enter at the north end of the spine and 4 to 7 at the south end, each in a
# quarter of the spine's width, in order from west to east. A port's 147 pins need both
# vertical layers, so they are not kept in bit order.
set quarter [expr {($spine_east - $spine_west) / 4.0}]
for {set port 0} {$port < 8} {incr port} {
  set slot [expr {$port % 4}]
  set edge [expr {$port < 4 ? "top" : "bottom"}]
  set begin [expr {$spine_west + $slot * $quarter + 0.5}]
  set end [expr {$spine_west + ($slot + 1) * $quarter - 0.5}]
  set_io_pin_constraint -pin_names [concat [ports proc${port}_req*] [ports proc${port}_rsp*]] \
    -region [format "%s:%.3f-%.3f" $edge $begin $end]
}
