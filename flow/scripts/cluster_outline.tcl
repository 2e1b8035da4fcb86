# The floorplan's timing repair runs before the flow bars any cell, so the bars are set
# here.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SITE
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# CELL AREA
# A flop counts at the area of its scan twin, since the swap follows the floorplan.
set macro_area 0.0
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend banks $inst
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQN} $name SDFH twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "no scan twin $twin_name for [$inst getName]"
        }
        set master $twin
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
}
if {![llength $banks]} {
    error "the netlist holds no bank macro"
}

# WIDTH
# The bank row and the gap it leaves at the spine edge set the width, and the
# utilization target then sets the height. CLUSTER_BANK_ROWS stacks the banks in more
# than one row, each as wide as its share of the pairs.
set pin_channel 14.0
set spine_gap 30.0
set bank_rows 1
if {[info exists ::env(CLUSTER_BANK_ROWS)]} {
    set bank_rows $::env(CLUSTER_BANK_ROWS)
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set row_banks [expr {([llength $banks] + $bank_rows - 1) / $bank_rows}]
set pairs [expr {($row_banks + 1) / 2}]
set row_width [expr {$row_banks * $bank_width + $pairs * $pin_channel}]
set core_width [expr {ceil(($row_width + $spine_gap) / $site_width) * $site_width}]

# HEIGHT
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {$core_height < $bank_rows * $bank_height + 20.0} {
    error "a core $core_height um high leaves too little room below the banks"
}

# OUTLINE
# The die reaches 8.6 um beyond the core along the outer edge, a routing strip that
# carries the write data from one pin channel to the next: the banks block M1 to M4, and
# their write pins lie in the upper half of the pin edge.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set strip [expr {32 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_y + $strip}]

# FROZEN OUTLINE
# Once the outline is frozen, the core keeps its size and logic added later raises the
# utilization. The routing strip cannot give up rows: at 15 rows (4.05 um) the write data
# overflowed 7,673 tracks at global route beside the last bank.
if {[info exists ::env(CLUSTER_DIE_SIZE)]} {
    lassign $::env(CLUSTER_DIE_SIZE) frozen_width frozen_height
    if {abs($frozen_width - $die_width) > 0.001} {
        error "the bank row needs a die $die_width um wide, not the frozen $frozen_width um"
    }
    set core_height [expr {round(($frozen_height - $margin_y - $strip) / $row_height) * $row_height}]
    set die_height [expr {$core_height + $margin_y + $strip}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The floorplan takes the box, so the target is set aside.
unset ::env(CORE_UTILIZATION)

puts [format "Outline: %d banks %.0f um2, cells with scan flops %.0f um2, core %.2f x %.2f um at %.1f%%, strip %.2f um" \
    [llength $banks] $macro_area $cell_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] $strip]
