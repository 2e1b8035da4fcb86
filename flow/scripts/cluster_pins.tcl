set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# TRACKS
# M2 has seven tracks in every row, and the last one runs on the rail.
set m4_offset 0.012
set m4_pitch 0.048
set m3_offset 0.009
set m3_pitch 0.036

proc on_m2_track {y} {
    set row [expr {floor($y / 0.27) * 0.27}]
    set best {}
    foreach offset {0.045 0.081 0.117 0.153 0.189 0.225} {
        set track [expr {$row + $offset}]
        if {$best eq "" || abs($track - $y) < abs($best - $y)} {
            set best $track
        }
    }
    return $best
}

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# PINS
# The pin placer knows only one of the M2 grids, so pins are drawn here, at its sizes
# (width by length 0.024 x 0.084 on M4, 0.018 x 0.038 on M2 and M3).
proc draw_pin {block name layer_name center edge} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set sizes {M2 {0.018 0.038} M3 {0.018 0.038} M4 {0.024 0.084}}
    lassign [dict get $sizes $layer_name] width length
    set half [expr {round($width * $dbu / 2)}]
    set long [expr {round($length * $dbu)}]
    set middle [expr {round($center * $dbu)}]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set pin [odb::dbBPin_create $bterm]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$edge eq "east"} {
        odb::dbBox_create $pin $layer [expr {[$die xMax] - $long}] [expr {$middle - $half}] \
            [$die xMax] [expr {$middle + $half}]
    } else {
        odb::dbBox_create $pin $layer [expr {$middle - $half}] [$die yMin] \
            [expr {$middle + $half}] [expr {[$die yMin] + $long}]
    }
    $pin setPlacementStatus FIRM
}

# Orders a bus of per-port fields by field, then by bit, then by lookup port, so that
# equal bits of the eight ports sit together. The response crossbar then takes a bank's
# read bit to one place on the edge, not to eight.
proc by_bit {names widths} {
    set keyed {}
    foreach name $names {
        regexp {^(\w+)\[(\d+)\]$} $name -> field bit
        set order [lsearch -exact [dict keys $widths] $field]
        set width [dict get $widths $field]
        lappend keyed [list $order [expr {$bit % $width}] [expr {$bit / $width}] $name]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap entry $keyed { lindex $entry 3 }
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set ports [lsort -dictionary $ports]

# SPINE EDGE (EAST)
# This is the NW copy, and the others are mirrored, so equal pins face each other across
# the spine. The clock sits at the corner next to the channel, followed by the request,
# write and retire ports and then the responses.
set requests [by_bit [lsearch -all -inline $ports req_*] \
    {req_valid 1 req_bank 3 req_index 8 req_plane 2 req_live 1}]
set responses [by_bit [lsearch -all -inline $ports rsp_*] \
    {rsp_valid 1 rsp_hit 1 rsp_entry 128}]
set writes [lsearch -all -inline $ports wr_*]
set retire_reads [lsearch -all -inline -not [lsearch -all -inline $ports ret_*] ret_free*]
set retire_words [lsearch -all -inline $ports ret_free*]
set east [concat $requests $writes $retire_reads $retire_words $responses]

# The clock keeps 2 um clear on its north side. The rest share the edge evenly, in slots
# that alternate between M4 and M2.
set clock_y [on_track [expr {$core_bottom + 1.0}] $m4_offset $m4_pitch]
draw_pin $block clk M4 $clock_y east

set first [expr {$clock_y + 2.0}]
set last [expr {$core_top - 1.0}]
set slot [expr {($last - $first) / [llength $east]}]
if {$slot < 0.096} {
    error "[llength $east] pins leave [format %.3f $slot] um a pin on the spine edge"
}
set y $first
set index 0
foreach name $east {
    if {$index % 2 == 0} {
        set layer M4
        set track [on_track $y $m4_offset $m4_pitch]
    } else {
        set layer M2
        set track [on_m2_track $y]
    }
    draw_pin $block $name $layer $track east
    set y [expr {$y + $slot}]
    incr index
}

# CHANNEL EDGE (SOUTH)
# Reset and scan run west from the corner on M3, 0.36 um apart.
set south [concat rst_n scan_en [lsearch -all -inline $ports scan_in*] [lsearch -all -inline $ports scan_out*]]
set x [expr {$core_right - 2.0}]
foreach name $south {
    draw_pin $block $name M3 [on_track $x $m3_offset $m3_pitch] south
    set x [expr {$x - 0.36}]
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins left unplaced: [lrange $unplaced 0 9]"
}
