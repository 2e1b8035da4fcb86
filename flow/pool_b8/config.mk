# DESIGN
export DESIGN_NAME = pool_b8
export DESIGN_NICKNAME = pool_b8
export PLATFORM = asap7

# The flow reads the functional constraints with the flow-only lines appended (pool.mk
# joins them into the stage's copy). The tree hook reads both again.
export SDC_FILE = $(DESIGN_DIR)/../../constraints/pool_func.sdc
export POOL_SDC = $(SDC_FILE)
export POOL_FLOW_SDC = $(DESIGN_DIR)/../../constraints/pool_flow.sdc

# LIBRARIES
# Setup at the slow corner and hold at the fast one, each with the partition's own timing
# view of that corner. The staging buffer and the bitmap have a typical view only, which
# serves both.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
MACRO_LIBS = \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	$(POOL_PARTITION_VIEWS)/cluster_b8.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(POOL_PARTITION_VIEWS)/cluster_b8_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(POOL_PARTITION_VIEWS)/cluster_b8_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(POOL_PARTITION_VIEWS)/cluster_b8_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(POOL_PARTITION_VIEWS)/cluster_b8_typical.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(POOL_PARTITION_GDS)

# FLOORPLAN
# The outline follows from the partition's abstract, and the partitions are placed with it.
# The flops become scan flops before the regions are drawn, since a region holds
# instances, and the swap makes each flop anew.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/pool_outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/pool_floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/pool_srams.tcl
# Clearance of the staging pairs from the mouth row, north then south, in um. At eight banks
# the partitions' write and retire pins run 17 to 38 um beyond the channel, and release 1.0's
# 20 and 30 um put the north pair across them and the south pair 8 um into them. At 52 um the
# north pair also clears the north header repeaters, and at 40 um the south pair ends 2 um
# short of the south pins. Global route then overflowed 58% less over three placer seeds.
export POOL_SRAM_CLEARANCE = 52 40
# Every macro is placed by script. A halo here would make the macro placer close both
# channels to cells with soft blockages, so only the rows keep a halo.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/../scripts/pool_regions.tcl

# PINS
export IO_CONSTRAINTS = $(DESIGN_DIR)/../scripts/pool_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# POWER GRID
export PDN_TCL = $(DESIGN_DIR)/../scripts/pool_pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/macro_via_pads.tcl

# PLACEMENT
# Every port gets a buffer of its own, which sign-off asks for at every port that switches,
# although the port registers stand at their pins.
export DONT_BUFFER_PORTS = 0
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/pool_scan_stitch.tcl
# Chains keep each clock gate's flops together (R16: 2,479 hold buffers on shift paths).
export SCAN_ORDER = clock_gate
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../scripts/dont_use.tcl

# CLOCK TREE
# The hooks lay the trunk from the west mouth to the point of divergence at the die
# centre, take the partitions and SRAMs off the clock while the tree builder makes the
# register tree under it, and then hang the partitions there with the register tree
# delayed by their insertion delay. At a skew bound of 30 ps the tree builder left the top
# registers 47 ps apart, at 20 ps 15 ps. Without a repeater every 50 um the level below the
# root was one net of 300 um, whose delay global routing put 90 ps off the estimate. Timing
# is repaired in the hook, once the SDC has been read again with the tree in place.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
	-max_skew 20 -max_slew 50 -distance_between_buffers 50
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/pool_cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/pool_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# TIMING REPAIR
# Sign-off's extraction read nets up to 5% over the 227 ps slew limit that the global-route
# estimate had just inside it, three of them even with 10% in hand, so the repairs keep 20%.
# Detailed routing took up to 50 ps from header paths that met at global route, so setup
# repair keeps 20 ps in hand. A round of repair after routing moved so many wires that it
# lost more than it won.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20

# GLOBAL ROUTE
# The hook tunes the clock's delay line on global-route parasitics, then runs the stage's
# repairs itself.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/pool_grt_post.tcl

# ROUTING
# M8 and M9 carry the supply mesh alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/pool_route_post.tcl
# The ECO stage takes the plain rounds of repair: its extra rounds chased the scan output
# that the flow's partition views hold late, which sign-off does not see (R19).
export ECO_MORE_ROUNDS = 0

# FINISH
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/pool_final.tcl
