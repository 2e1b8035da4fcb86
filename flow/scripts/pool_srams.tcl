set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMS
# The staging buffer forms two back-to-back pairs above and below the row of the channel
# mouths, which stays free for the clock root and the channel wires. The west column faces
# its pins west (R0), the east column east (MY), each toward the engine logic beside it.
set north_west [[$block findInst u_cluster0] getBBox]
set south_west [[$block findInst u_cluster2] getBBox]
set north_east [[$block findInst u_cluster1] getBBox]
set middle_x [expr {double([$north_west xMax] + [$north_east xMin]) / 2.0 / $dbu}]
set corridor_bottom [expr {double([$south_west yMax]) / $dbu}]
set corridor_top [expr {double([$north_west yMin]) / $dbu}]

set staging {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  lappend staging [get_full_name $cell]
}
set staging [lsort $staging]
set bitmap {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"] {
  lappend bitmap [get_full_name $cell]
}
if {[llength $staging] != 4 || [llength $bitmap] != 1} {
  error "expected 4 staging buffer macros and 1 bitmap macro, found [llength $staging] and [llength $bitmap]"
}
set regfile_width [expr {double([[[ord::get_db] findMaster fakeregfile_64x64] getWidth]) / $dbu}]
set regfile_height [expr {double([[[ord::get_db] findMaster fakeregfile_64x64] getHeight]) / $dbu}]
set bitmap_height [expr {double([[[ord::get_db] findMaster fakeram7_256x32] getHeight]) / $dbu}]
set west_column [expr {$middle_x - $regfile_width}]

# The pairs stand 20 um (north) and 30 um (south) clear of the mouth row. The partitions'
# write, retire and request pins all lie at the channel corners, and with the pairs 2 um
# from the row their wires, the engine's port registers and the crossing response bits met
# in a passage 13 um high, where detailed routing left 4,300 faults. The south pair also
# clears the band of header repeaters at the height of the south header pins.
set north_clearance 20.0
set south_clearance 30.0
# A configuration can set both, north then south (POOL_SRAM_CLEARANCE).
if {[info exists ::env(POOL_SRAM_CLEARANCE)] && $::env(POOL_SRAM_CLEARANCE) ne ""} {
  lassign $::env(POOL_SRAM_CLEARANCE) north_clearance south_clearance
}
set gap 2.0
place_macro -macro_name [lindex $staging 0] -orientation R0 \
  -location [list $west_column [expr {$corridor_top + $north_clearance}]]
place_macro -macro_name [lindex $staging 1] -orientation MY \
  -location [list $middle_x [expr {$corridor_top + $north_clearance}]]
place_macro -macro_name [lindex $staging 2] -orientation R0 \
  -location [list $west_column [expr {$corridor_bottom - $south_clearance - $regfile_height}]]
place_macro -macro_name [lindex $staging 3] -orientation MY \
  -location [list $middle_x [expr {$corridor_bottom - $south_clearance - $regfile_height}]]

# The free-slot bitmap sits under the west column of the south pair with its pins facing the
# middle of the spine, where the slot allocator goes.
place_macro -macro_name $bitmap -orientation MY \
  -location [list $west_column [expr {$corridor_bottom - $south_clearance - $gap - $regfile_height - $bitmap_height}]]

# Every macro keeps its place from here on.
foreach name [concat $staging $bitmap] {
  [$block findInst $name] setPlacementStatus FIRM
}
