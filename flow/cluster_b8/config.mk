export PLATFORM = asap7
export DESIGN_NAME = cluster_b8
export DESIGN_NICKNAME = cluster_b8

# SYNTHESIS
export SDC_FILE = $(DESIGN_DIR)/../../constraints/cluster_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# LIBRARIES
# Setup at the slow corner and hold at the fast one. The bank macro has only its typical
# view, which serves both.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The flow repairs at the two corners, and the hand-off writes a typical view too.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export CORE_UTILIZATION = 53
# The outline was frozen with the first full pass (R16). The bank slot lines added 535 um2
# of cells since, so the core now starts at 54.6%.
export CLUSTER_DIE_SIZE = 221.94 157.68
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/cluster_outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/../scripts/cluster_pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/cluster_banks.tcl
# Cells keep the macro placer's halo off the banks, and the pin channels are only 14 um
# wide.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(DESIGN_DIR)/../scripts/cluster_taps.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/cluster_pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/macro_via_pads.tcl
# The pad step can also remove the via arrays at the ends of the banks' supply pins,
# which stand 24 nm from the signal pins' landing wires (MACRO_PIN_END_VIAS = 0). The
# layout built with that switch missed the response leg, so it stays off.

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl
# Chains keep each clock gate's flops together (R16: 3,815 hold buffers on shift paths
# between plane gates).
export SCAN_ORDER = clock_gate
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../scripts/dont_use.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# CLOCK TREE
# BUFx12 in SLVT keeps the tree at 8 levels and about 260 ps of insertion at the slow
# corner, where the LVT tree took 11 levels and 370 ps, and the top has to match it. The
# skew bound stops the tree builder from spending skew on slack, since the port registers
# must arrive within 44 ps of the mean. Timing is repaired in the hook, once the SDC has
# been read again with the tree in place.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL -max_skew 30 -max_slew 50
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/cluster_cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/cluster_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLUSTER_SDC = $(SDC_FILE)

# TIMING REPAIR
# Hold is repaired to 15 ps. Flat timing across the top reads hold inside a partition a
# few ps worse than the partition alone, and the top has no way to repair it there.
export HOLD_SLACK_MARGIN = 15
