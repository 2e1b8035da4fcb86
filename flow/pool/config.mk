# DESIGN
export DESIGN_NAME = pool
export DESIGN_NICKNAME = pool
export PLATFORM = asap7

export SDC_FILE = $(DESIGN_DIR)/../../constraints/pool_func.sdc

# LIBRARIES
# The slow corner alone through placement. The fast corner joins for hold repair after the
# clock tree.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	$(POOL_PARTITION_LEF)
export ADDITIONAL_LIBS = \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
	$(POOL_PARTITION_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline follows from the partition's abstract, and the partitions are placed with it.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/pool_outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/pool_partitions.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/pool_srams.tcl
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

# PLACEMENT
# The port registers stand at their pins, so ports get no buffer of their own.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/pool_final.tcl
