# The second bank is turned R90 and dropped onto the first, and the third is pushed past
# the top of the core.
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lsort -dictionary -index 0 $banks]
lassign [lmap entry [lrange $banks 0 2] { lindex $entry 1 }] first second third

lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setOrient R90
$second setLocation [expr {$x + 5 * $dbu}] $y

lassign [$third getLocation] x y
$third setPlacementStatus PLACED
$third setLocation $x [expr {$y + 10 * $dbu}]

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
