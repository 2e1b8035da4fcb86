# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GEOMETRY
# The M8 offset puts one strap pair across the middle of both channels, whose rows have no
# other way to the mesh.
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
set m8_pitch 10.8
set m9_width 1.6
set m9_spacing 1.6
set m9_pitch 21.6
set pair_height [expr {2 * $mesh_width + $mesh_spacing}]
set m8_offset [expr {fmod($middle_y - $pair_height / 2.0 - $core_y, $m8_pitch)}]
set pair_width [expr {2 * $m9_width + $m9_spacing}]
set m9_offset [expr {fmod($middle_x - $pair_width / 2.0 - $core_x, $m9_pitch)}]

# CORE GRID
# M6 and M7 carry signals, the header bus among them, so the grid skips both. The M5 straps
# stop at the partitions, whose own M5 straps take their place.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Via stacks join the mesh to the partitions' M5 supply pins. The rails stop where the rows
# do.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name partitions -macro -cells cluster -voltage_domains CORE -halo $halo
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

# SRAMS
# Each SRAM gets M5 straps of its own across its M4 supply pins, joined to the M8 mesh
# above it. Joined only by the core straps that happened to cross it, a staging SRAM
# dropped 35 mV (5%) at sign-off, and with straps at a 2.16 um pitch 21 mV (3.1%). At
# 1.08 um the straps leave about two thirds of the M5 tracks over the SRAMs to the wires
# that cross the spine centre.
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram7_256x32} \
  -voltage_domains CORE -halo $halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078
