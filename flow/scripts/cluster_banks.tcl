set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_channel 14.0

# BANKS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lsort -dictionary -index 0 $banks]

# ROW ALONG THE OUTER EDGE
# The bank's M4 pins lie on the 0.048 um track pitch from its origin, so the row's lower
# edge stays on that pitch. The left bank of a pair is MY and the right one R0, so their
# pins face across the channel and neighbouring pairs stand back to back. With
# CLUSTER_BANK_ROWS of 2, the second half of the banks stands under the first, so each pin
# channel serves two pairs.
set bank_rows 1
if {[info exists ::env(CLUSTER_BANK_ROWS)]} {
    set bank_rows $::env(CLUSTER_BANK_ROWS)
}
set row_banks [expr {([llength $banks] + $bank_rows - 1) / $bank_rows}]
set master [[lindex $banks 0 1] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

set index 0
foreach entry $banks {
    set name [lindex $entry 0]
    if {$index % $row_banks == 0} {
        if {$index == 0} {
            set bottom [expr {floor(($top - $bank_height) / 0.048) * 0.048}]
        } else {
            set bottom [expr {$bottom - $bank_height}]
        }
        set x [expr {double([$core xMin]) / $dbu}]
    }
    if {$index % 2 == 0} {
        place_macro -macro_name $name -location [list $x $bottom] -orientation MY
        set x [expr {$x + $bank_width + $pin_channel}]
    } else {
        place_macro -macro_name $name -location [list $x $bottom] -orientation R0
        set x [expr {$x + $bank_width}]
    }
    [lindex $entry 1] setPlacementStatus LOCKED
    incr index
}

# CHANNEL MOUTHS
# The read pins fill the lower part of each pin edge, and the 256 read wires of a pair
# leave at the channel's mouth. A soft blockage keeps placement out of it. A hard or
# partial one would refuse the taps at the row ends.
set read_top 0
foreach mterm [$master getMTerms] {
    if {![string match rd_out* [$mterm getName]]} continue
    set read_top [expr {max($read_top, [[$mterm getBBox] yMax])}]
}
set mouth_top [expr {$bottom + double($read_top) / $dbu + 2.0}]
set x [expr {double([$core xMin]) / $dbu + $bank_width}]
for {set pair 0} {$pair < ($row_banks + 1) / 2} {incr pair} {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round(($x + $pin_channel) * $dbu)}] [expr {round($mouth_top * $dbu)}]]
    $blockage setSoft
    set x [expr {$x + 2 * $bank_width + $pin_channel}]
}
