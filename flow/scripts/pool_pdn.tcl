# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GEOMETRY
# The M8 pairs are centred on the partitions' middle rows, at a fifteenth of the distance
# between those rows (10.98 um), and the M9 pairs come every 10.8 um. The centring serves
# only the drop analysis, which feeds most of a partition's current into the middle of its
# M5 supply pins; the partition itself draws it along their whole length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set north_west [[$block findInst u_cluster0] getBBox]
set south_west [[$block findInst u_cluster2] getBBox]
set north_east [[$block findInst u_cluster1] getBBox]
set middle_x [expr {double([$north_west xMax] + [$north_east xMin]) / 2.0 / $dbu}]
set middle_y [expr {double([$south_west yMax] + [$north_west yMin]) / 2.0 / $dbu}]

set mesh_width 1.0
set mesh_spacing 1.0
set north_centre [expr {double([$north_west yMin] + [$north_west yMax]) / 2.0 / $dbu}]
set south_centre [expr {double([$south_west yMin] + [$south_west yMax]) / 2.0 / $dbu}]
set m8_pitch [expr {($north_centre - $south_centre) / 15.0}]
set m9_width 1.6
set m9_spacing 1.6
set m9_pitch 10.8
set pair_height [expr {2 * $mesh_width + $mesh_spacing}]
set m8_offset [expr {fmod($north_centre - $pair_height / 2.0 - $core_y, $m8_pitch)}]
set pair_width [expr {2 * $m9_width + $m9_spacing}]
set m9_offset [expr {fmod($middle_x - $pair_width / 2.0 - $core_x, $m9_pitch)}]
set core_east [expr {double([$core xMax]) / $dbu}]

# CORE GRID
# M6 and M7 carry signals, the header bus among them, so the grid skips both. The M5 straps
# stop at the partitions, whose own M5 straps take their place.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The pitch leaves the last 4.3 um of the channel rows at the east edge without a strap,
# where the header bus ports and their buffers sit, so one more pair goes 0.8 um from the
# edge. pdngen cuts a pair set 1.2 or 1.6 um from the edge short of the outer VSS rails.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$core_east - 0.8 - $core_x}] -number_of_straps 1
# The rebuffers of the header bus outputs crowd the top rail of the channel midway between
# the last two VDD straps, so one more VDD strap goes there. The partitions cut it to the
# channel.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 \
  -offset [expr {$core_east - 7.0 - $core_x}] -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset

# SPINE M9
# The staging SRAMs sit under the spine's only M9 pair, with VDD 4 um from the west column
# and VSS 6 um from the east one, so each drew its 15 mA along two M8 straps. Four more
# straps give each column both nets within 2 to 4 um. pdngen drops a strap closer than
# about 2 um to a strap of another stripe, hence the 2.08 um gaps.
set column_west $core_east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set column_west [expr {min($column_west, double([[$inst getBBox] xMin]) / $dbu - $core_x)}]
  }
}
foreach {net centre} [list \
    VSS [expr {$column_west - 1.4}] VDD [expr {$column_west + 2.28}] \
    VSS [expr {$column_west + 12.84}] VDD [expr {$column_west + 16.52}]] {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $centre \
    -number_of_straps 1 -nets $net
}
# CHANNEL M8
# The mesh pairs sit at the channel's edges, so one more pair runs along its middle.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m8_pitch -offset [expr {$middle_y - $pair_height / 2.0 - $core_y}] -number_of_straps 1

# SPINE M5
# The spine's logic between the staging SRAM pairs sat 5 um from both M8 straps and midway
# between VDD straps 5.4 um apart, so each gap of the spine gets one more VDD strap.
set spine_west [expr {double([$north_west xMax]) / $dbu - $core_x}]
set spine_east [expr {double([$north_east xMin]) / $dbu - $core_x}]
set spine_first [expr {3.0 + 5.4 * ceil(($spine_west - 3.0) / 5.4)}]
set spine_count [expr {int(floor(($spine_east - $spine_first) / 5.4)) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset $spine_first \
  -number_of_straps $spine_count -nets VDD

# SRAM EDGE M8
# The core straps above the north staging SRAMs start at the first row and cross no VSS M8
# strap below 223 um, so the repeaters in those rows drew VSS current along 7 um of M5. A VSS
# strap 4 um above the SRAM edge keeps 2 um from the VDD strap below it.
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set sram_top [expr {max($sram_top, double([[$inst getBBox] yMax]) / $dbu - $core_y)}]
  }
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch \
  -offset [expr {$sram_top + 4.0}] -number_of_straps 1 -nets VSS

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Each M5 to M8 stack keeps to eight rows of cuts. Its M6 pads run across the M6 direction
# and may be 0.64 um tall at most, and a full stack under a 1 um M8 strap made them 0.99 um.
set stack_rows 8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Via stacks join the mesh to the partitions' M5 supply pins. The rails stop where the rows
# do.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name partitions -macro -cells $::env(POOL_PARTITION_CELL) -voltage_domains CORE -halo $halo
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# SRAMS
# Each SRAM gets M5 straps of its own across its M4 supply pins, joined to the M8 mesh
# above it. The core straps that happen to cross an SRAM are too few to feed it. At a 1.08 um
# pitch the straps leave about two thirds of the M5 tracks over the SRAMs to the wires that
# cross the spine centre, and the offset puts a pair on the macro's centre line, where the
# drop analysis feeds it.
# The staging SRAMs take 0.216 um straps, which hold four cuts on each M4 pin instead of
# two. The bitmap keeps 0.12 um straps, because it has two more pairs and wider ones would
# take half its tracks.
# No halo above the staging SRAMs, so the core straps of the rows above reach down across
# the VDD M8 strap just below the first row. With the halo they stopped 0.3 um above it and
# fed those rows from 10 um away.
define_pdn_grid -name srams -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo [lreplace $halo 3 3 0]
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.748
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

define_pdn_grid -name bitmap -macro -cells fakeram7_256x32 -voltage_domains CORE -halo $halo
add_pdn_stripe -grid bitmap -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.844
add_pdn_connect -grid bitmap -layers {M4 M5}
add_pdn_connect -grid bitmap -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
