# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELLS
# The M5 straps reach the die edge and are the partition's supply pins. Each one takes a
# via stack to M2 in every row, which blocks M3 and M4 beside it, so they stand 10.8 um
# apart to leave the horizontal tracks that the partition needs.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# BANKS
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY} \
    -halo {1.0 1.0 1.0 1.0} -cells fakeram_256x128
add_pdn_connect -grid banks -layers {M4 M5}
