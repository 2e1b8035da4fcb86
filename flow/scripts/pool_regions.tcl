set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Registers that connectivity alone would leave astray get a region. The placer keeps every
# other cell out of a region, and repair buffers join none, so a region starts as a line
# and grows, a row or a site at a time, until its free rows hold its registers at 40%
# density. That leaves room for the registers to be sized up in repair and for the gaps
# that whole cells leave in narrow rows. Hooks run inside a procedure, so the procedures
# below share the density as a global.
set ::fence_density 0.4

proc members {patterns} {
  set cells {}
  foreach pattern $patterns {
    set matched [get_cells -quiet $pattern]
    if {![llength $matched]} {
      error "no cell matches $pattern"
    }
    set cells [concat $cells $matched]
  }
  return $cells
}

proc cell_area {cells} {
  set area 0
  foreach cell $cells {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Free row area inside a box, without the taps and end caps that stand in it.
proc row_area {llx lly urx ury} {
  set block [ord::get_db_block]
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min($urx, [$box xMax]) - max($llx, [$box xMin])}]
    if {$width > 0 && [$box yMin] >= $lly && [$box yMax] <= $ury} {
      set area [expr {$area + double($width) * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $llx && [$box xMax] <= $urx && [$box yMin] >= $lly && [$box yMax] <= $ury} {
      set area [expr {$area - double([$box dx]) * [$box dy]}]
    }
  }
  return $area
}

# Grows each box {llx lly urx ury sides} in microns on its sides, a site or a row at a
# time, until the rows of all boxes hold the cells at the fence density, then makes the
# boxes a region of the cells. Boxes keep to whole sites and rows, since the placer finds no
# rows in a box that splits them.
proc fence {name cells boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set grown {}
  foreach box $boxes {
    lassign $box llx lly urx ury sides
    lappend grown [list \
      [expr {int(floor($llx * $dbu / $site_width)) * $site_width}] \
      [expr {int(floor($lly * $dbu / $row_height)) * $row_height}] \
      [expr {int(ceil($urx * $dbu / $site_width)) * $site_width}] \
      [expr {int(ceil($ury * $dbu / $row_height)) * $row_height}] $sides]
  }

  set need [expr {[cell_area $cells] / $::fence_density}]
  while 1 {
    set area 0
    foreach box $grown {
      set area [expr {$area + [row_area {*}[lrange $box 0 3]]}]
    }
    if {$area >= $need} break
    set before $grown
    set grown [lmap box $grown {
      lassign $box llx lly urx ury sides
      if {"left" in $sides} { set llx [expr {max([$die xMin], $llx - $site_width)}] }
      if {"right" in $sides} { set urx [expr {min([$die xMax], $urx + $site_width)}] }
      if {"bottom" in $sides} { set lly [expr {max([$die yMin], $lly - $row_height)}] }
      if {"top" in $sides} { set ury [expr {min([$die yMax], $ury + $row_height)}] }
      list $llx $lly $urx $ury $sides
    }]
    if {$grown eq $before} {
      error "region $name cannot grow to hold its cells"
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $grown {
    lassign $box llx lly urx ury
    odb::dbBox_create $region $llx $lly $urx $ury
    puts [format "Region %s: %d cells, box (%.2f %.2f) (%.2f %.2f)" $name [llength $cells] \
      [expr {double($llx) / $dbu}] [expr {double($lly) / $dbu}] \
      [expr {double($urx) / $dbu}] [expr {double($ury) / $dbu}]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
}

# Returns the lowest and highest y, in microns, of the pins of one partition whose names
# match.
proc pin_span {inst pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low 1e12
  set high -1e12
  foreach iterm [[$block findInst $inst] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  if {$low > $high} {
    error "partition $inst has no pin that matches $pattern"
  }
  return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# SPINE AND CHANNELS
set north_west [[$block findInst u_cluster0] getBBox]
set south_west [[$block findInst u_cluster2] getBBox]
set north_east [[$block findInst u_cluster1] getBBox]
set spine_west [expr {double([$north_west xMax]) / $dbu}]
set spine_east [expr {double([$north_east xMin]) / $dbu}]
set spine_middle [expr {($spine_west + $spine_east) / 2.0}]
set channel_bottom [expr {double([$south_west yMax]) / $dbu}]
set channel_top [expr {double([$north_west yMin]) / $dbu}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]

# PORT REGISTERS
# Input and output registers of the processor ports form a band at the spine end of their
# edge.
fence port_north [members {u_input_north.* u_output_north.*}] \
  [list [list $spine_west $die_height $spine_east $die_height bottom]]
fence port_south [members {u_input_south.* u_output_south.*}] \
  [list [list $spine_west 0.0 $spine_east 0.0 top]]

# WEST CHANNEL
# The west ports leave a register at most 40% of the cycle, so their registers take the
# mouth of the west channel: the configuration input and ready registers, the completion
# buffer, whose head follows cfg_cpl_ready within the cycle, the strobe and epoch_cur
# registers, and the registered reset. They fill a band along the middle of the channel, and
# the rows above and below it stay free for hold buffers. The epoch counters stay free,
# since a commit clears them in the cycle in which the scheduler decides it.
set interface [members {u_engine.u_staging.in_* u_engine.u_staging.cfg_in_ready*
  u_engine.u_completions.* u_engine.u_epochs.start_* u_engine.u_epochs.end_*
  u_engine.u_epochs.epoch_cur* u_reset.rst_q*}]
set header [members {u_header.stage_west*}]
set band [expr {([cell_area $interface] + [cell_area $header]) / $::fence_density \
  / ($spine_west * $dbu * $dbu)}]
set band_bottom [expr {$channel_middle - $band / 2.0}]
set band_top [expr {$channel_middle + $band / 2.0}]
fence west_interface $interface [list [list 0.0 $band_bottom 0.0 $band_top right]]

# HEADER BUS
# Stage 1 fills the rest of the west band and stage 2 a band along the east channel. Spread
# over the whole length, the bus wires drop into the channels on many M7 tracks.
set interface_end [expr {double([[lindex [[$block findRegion west_interface] getBoundaries] 0] xMax]) / $dbu}]
fence header_west $header [list [list $interface_end $band_bottom $spine_west $band_top {top bottom}]]
fence header_east [members {u_header.stage_east*}] \
  [list [list $spine_east $channel_middle $die_width $channel_middle {top bottom}]]


# PARTITION PORTS
# Every register that meets a partition port sits within the 60 um of spine wire that the
# partition's port budget leaves the top. The distribution registers of a half take the
# height of its request pins, on both sides of the staging buffer. The half merge takes a
# strip along each spine edge over the response pins, so that one input of every merge
# register comes straight from the partition beside it and the other crosses the spine,
# and the middle of the spine stays free for the engine and the wires along the spine.
foreach {half west} {north u_cluster0 south u_cluster2} {
  lassign [pin_span $west req_*] low high
  set middle [expr {($low + $high) / 2.0}]
  fence distribution_$half [members [list u_distribution_$half.*]] \
    [list [list $spine_west $middle $spine_east $middle {top bottom}]]

  lassign [pin_span $west rsp_*] low high
  fence merge_$half [members [list u_merge_$half.*]] [list \
    [list $spine_west $low $spine_west $high right] \
    [list $spine_east $low $spine_east $high left]]
}

# HEADER CROSSING
# Between the stages each bit crosses the spine at the height of its own pins, over the
# partitions on M6, and not along the channels. Through the mouth row beside the engine its
# 512 wires made a quarter of the router's faults there. Each bit gets a repeater in a band
# across the middle of the spine at the height of its half's pins, and both halves of the
# wire keep to M6 and M7. The repeaters are held, since placement would remove them.
proc port_span {first last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low 1e12
  set high -1e12
  for {set bit $first} {$bit <= $last} {incr bit} {
    set box [[lindex [[$block findBTerm "hdr_in\[$bit\]"] getBPins] 0] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]
}

set repeater_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
foreach {half first last} {north 256 511 south 0 255} {
  set west_box [lindex [[$block findRegion merge_$half] getBoundaries] 0]
  set east_box [lindex [[$block findRegion merge_$half] getBoundaries] 1]
  set band_west [expr {double(min([$west_box xMax], [$east_box xMax])) / $dbu}]
  set band_east [expr {double(max([$west_box xMin], [$east_box xMin])) / $dbu}]
  lassign [port_span $first $last] low high
  set middle [expr {($low + $high) / 2.0}]
  set repeaters {}
  set crossing {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    set net [get_nets -of_objects [get_pins -of_objects [get_cells "u_header.stage_west\\\[$bit\\\]*"] -filter "direction == output"]]
    set repeater [insert_buffer -buffer_cell $repeater_cell -net [get_full_name $net] \
      -location [list [expr {($band_west + $band_east) / 2.0}] $middle] \
      -buffer_name header_repeater -net_name header_crossing]
    set_dont_touch $repeater
    lappend repeaters $repeater
    lappend crossing {*}[get_nets -of_objects [get_pins -of_objects $repeater]]
  }
  set_net_routing -layers M6-M7 $crossing
  fence header_$half $repeaters \
    [list [list [expr {$band_west + 1.0}] $middle [expr {$band_east - 1.0}] $middle {top bottom}]]
}

# The engine's write and retire registers serve all four partitions, whose write and retire
# pins lie nearest the channel corners, so they take the row of the channel mouths in the
# middle of the spine. The scheduler's completion registers join them: the scheduler reads
# them in the same cycle, and only their copy into the completion buffer crosses the channel.
fence engine_ports [members {u_engine.u_scheduler.wr_* u_engine.u_scheduler.completion_*
  u_engine.u_retire.ret_* u_engine.u_retire.slot*}] \
  [list [list $spine_middle $channel_bottom $spine_middle $channel_top {left right}]]

# RESET
# Each partition's reset flop sits beside the partition's reset pin.
set reach 4.0
for {set index 0} {$index < 4} {incr index} {
  set box [[[$block findInst u_cluster$index] findITerm rst_n] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  fence reset_cluster$index [members [list "u_reset.cluster_rst_n\\\[$index\\\]*"]] \
    [list [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}] {}]]
}
