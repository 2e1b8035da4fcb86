read_db $::env(RESULTS_DIR)/6_final.odb

# Every layer that the top uses is blocked whole over it.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef

# NETLIST
# Taps, fill and decaps carry no logic and stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).v
