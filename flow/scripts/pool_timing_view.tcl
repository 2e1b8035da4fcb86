# ONE CORNER
# With several corners loaded the fast view took the slow clock to output, which hides
# hold misses at the level above, so every view is written in a session of its own.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typical $::env(TYPICAL_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC is the functional one without its driving cells, which the timing model would
# count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so the three SPEF files differ only by the
# session that wrote them.
set spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
