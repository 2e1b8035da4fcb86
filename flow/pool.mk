# TOP LAYOUT
# The top runs the stock flow like the partition, one stage at a time, with the partition
# as a hardened block.
POOL_WORK = $(abspath $(BUILD_DIR))/flow/$(POOL)
POOL_RESULTS = $(POOL_WORK)/results/asap7/$(POOL)/base
POOL_REPORTS = $(POOL_WORK)/reports/asap7/$(POOL)/base
POOL_CONFIG = $(abspath flow/$(POOL)/config.mk)
POOL_PICTURE = $(abspath $(BUILD_DIR))/flow/$(POOL)_placed.png
POOL_FINAL_PICTURE = $(abspath $(BUILD_DIR))/flow/$(POOL)_final.png

# The partition's hand-off views (abstract and one timing view a corner) and its GDS. A
# copy of the views elsewhere can stand in with POOL_PARTITION_VIEWS=FOLDER, so that the
# top does not wait for a partition run in progress.
POOL_PARTITION_VIEWS ?= $(CLUSTER_HANDOFF)
POOL_PARTITION_GDS ?= $(CLUSTER_RESULTS)/6_final.gds
POOL_PARTITION_FILES = $(addprefix $(POOL_PARTITION_VIEWS)/$(CLUSTER),.lef _slow.lib _fast.lib _typical.lib \
	_slow_tree.txt)

# The platform's list is replaced whole on the command line, as for the partition.
POOL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*

POOL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(POOL_CONFIG) WORK_HOME=$(POOL_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(POOL)/$(POOL).v) \
	DONT_USE_CELLS="$(POOL_DONT_USE)" LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	POOL_PARTITION_VIEWS=$(POOL_PARTITION_VIEWS) POOL_PARTITION_GDS=$(POOL_PARTITION_GDS) \
	POOL_PARTITION_CELL=$(CLUSTER)

# SYNTHESIS AND FLOORPLAN
# The stage's constraints are the functional SDC with the flow-only lines behind it.
$(POOL_RESULTS)/1_synth.odb: $(SYNTH_DIR)/$(POOL)/$(POOL).v constraints/pool_func.sdc constraints/pool_flow.sdc \
		$(POOL_CONFIG) $(POOL_PARTITION_FILES)
	mkdir -p $(@D)
	cp $(SYNTH_DIR)/$(POOL)/$(POOL).v $(@D)/1_2_yosys.v
	cat constraints/pool_func.sdc constraints/pool_flow.sdc > $(@D)/1_2_yosys.sdc
	$(POOL_FLOW) do-1_synth

$(POOL_RESULTS)/2_floorplan.odb: $(POOL_RESULTS)/1_synth.odb \
		$(addprefix $(FLOW_SCRIPTS)/,pool_outline.tcl pool_floorplan_post.tcl pool_partitions.tcl \
		scan_swap.tcl pool_pins.tcl pool_srams.tcl pool_regions.tcl pool_pdn.tcl macro_via_pads.tcl) $(LAYOUT_SETTINGS)
	$(POOL_FLOW) do-floorplan

# PLACEMENT
# The chains are stitched after global placement. Placement ends with the flow's timing
# repair on ideal clocks, as for the partition.
$(POOL_RESULTS)/3_3_place_gp.odb: $(POOL_RESULTS)/2_floorplan.odb $(FLOW_SCRIPTS)/pool_scan_stitch.tcl
	$(POOL_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(POOL_RESULTS)/3_place.odb: $(POOL_RESULTS)/3_3_place_gp.odb $(FLOW_SCRIPTS)/dont_use.tcl
	$(POOL_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(POOL_RESULTS)/3_6_place_repair_timing.odb $@

# CLOCK TREE AND ROUTING
$(POOL_RESULTS)/4_cts.odb: $(POOL_RESULTS)/3_place.odb \
		$(addprefix $(FLOW_SCRIPTS)/,pool_cts_pre.tcl pool_cts_post.tcl pool_clock_balance.tcl clock_arrival.tcl)
	$(POOL_FLOW) do-4_1_cts do-4_cts

$(POOL_RESULTS)/5_1_grt.odb: $(POOL_RESULTS)/4_cts.odb $(FLOW_SCRIPTS)/pool_grt_post.tcl $(FLOW_SCRIPTS)/pool_clock_balance.tcl
	$(POOL_FLOW) do-5_1_grt

$(POOL_RESULTS)/5_2_route.odb: $(POOL_RESULTS)/5_1_grt.odb $(FLOW_SCRIPTS)/pool_route_post.tcl
	$(POOL_FLOW) do-5_2_route

# ECO ON THE ROUTED DATABASE
# The partition's stage, on the top's routed database. The final stage's own repair on
# extracted wires follows it.
$(POOL_RESULTS)/5_route.odb: $(POOL_RESULTS)/5_2_route.odb $(FLOW_SCRIPTS)/eco_repair.tcl $(ECO_SETTINGS)
	$(POOL_FLOW) do-5_3_fillcell do-5_route.sdc
	$(POOL_FLOW) $(ECO_FLOW_SETTINGS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/eco_repair.tcl) \
		RUN_LOG_NAME_STEM=5_4_eco
	cp $(POOL_RESULTS)/5_4_eco.odb $@

# FINAL DATABASE
# The final report writes 6_final.odb, .def, .v and .spef. The GDS takes in the
# partition's own.
$(POOL_RESULTS)/6_final.def: $(POOL_RESULTS)/5_route.odb $(FLOW_SCRIPTS)/pool_final.tcl constraints/cluster_func.sdc
	$(POOL_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(POOL_RESULTS)/6_final.gds: $(POOL_RESULTS)/6_final.def $(POOL_PARTITION_GDS)
	$(POOL_FLOW) do-gds

$(POOL_REPORTS)/6_routed_timing.rpt: $(POOL_RESULTS)/6_final.def $(FLOW_SCRIPTS)/pool_routed_reports.tcl
	$(POOL_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/pool_routed_reports.tcl) RUN_LOG_NAME_STEM=6_routed_reports
	test -s $@

# Clock arrival at the port registers on both sides of every partition pin, flat over the
# top and the four copies with their parasitics.
$(POOL_REPORTS)/6_flat_arrival.rpt: $(POOL_RESULTS)/6_final.def $(FLOW_SCRIPTS)/pool_flat_arrival.tcl
	$(POOL_FLOW) TOP_NETLIST=$(POOL_RESULTS)/6_final.v TOP_SPEF=$(POOL_RESULTS)/6_final.spef \
		PARTITION_NETLIST=$(POOL_PARTITION_VIEWS)/$(CLUSTER).v \
		PARTITION_SLOW_SPEF=$(POOL_PARTITION_VIEWS)/$(CLUSTER)_slow.spef \
		PARTITION_FAST_SPEF=$(POOL_PARTITION_VIEWS)/$(CLUSTER)_fast.spef FLAT_REPORT=$@ \
		run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/pool_flat_arrival.tcl) RUN_LOG_NAME_STEM=6_flat_arrival
	test -s $@

# HAND-OFF VIEWS
# Abstract, netlist, one timing view and one SPEF a corner, each corner in a session of
# its own, from the functional SDC without its driving cells.
POOL_HANDOFF = $(abspath $(BUILD_DIR))/handoff/$(POOL)
POOL_VIEW_FLOW = $(POOL_FLOW) HANDOFF_DIR=$(POOL_HANDOFF) VIEW_SDC=$(POOL_HANDOFF)/$(POOL)_views.sdc

$(POOL_HANDOFF)/$(POOL)_views.sdc: constraints/pool_func.sdc $(FLOW_SCRIPTS)/view_constraints.tcl
	mkdir -p $(@D)
	tclsh $(FLOW_SCRIPTS)/view_constraints.tcl $< $@

$(POOL_HANDOFF)/$(POOL)_%.lib: $(POOL_RESULTS)/6_final.def $(POOL_HANDOFF)/$(POOL)_views.sdc \
		$(FLOW_SCRIPTS)/pool_timing_view.tcl
	$(POOL_VIEW_FLOW) VIEW_CORNER=$* run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/pool_timing_view.tcl) \
		RUN_LOG_NAME_STEM=7_view_$*
	test -s $@ && test -s $(@D)/$(POOL)_$*.spef

$(POOL_HANDOFF)/$(POOL).lef: $(POOL_RESULTS)/6_final.def $(FLOW_SCRIPTS)/pool_abstract.tcl
	mkdir -p $(@D)
	$(POOL_VIEW_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/pool_abstract.tcl) RUN_LOG_NAME_STEM=7_abstract
	test -s $@ && test -s $(@D)/$(POOL).v

$(POOL_HANDOFF)/$(POOL).gds: $(POOL_RESULTS)/6_final.gds
	cp $< $@

$(POOL_HANDOFF)/$(POOL).v: | $(POOL_HANDOFF)/$(POOL).lef
	test -s $@ || { echo "$@ is missing, remove $| to write both again"; exit 1; }

$(POOL_HANDOFF)/$(POOL)_%.spef: | $(POOL_HANDOFF)/$(POOL)_%.lib
	test -s $@ || { echo "$@ is missing, remove $| to write both again"; exit 1; }

# One SDC a mode: the files that sign-off reads for that mode, joined in their order.
$(POOL_HANDOFF)/$(POOL)_%.sdc: signoff/$(POOL).toml $(FLOW_SCRIPTS)/handoff_sdc.py $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	python3 $(FLOW_SCRIPTS)/handoff_sdc.py $< $* $@

POOL_VIEWS = $(addprefix $(POOL_HANDOFF)/$(POOL),.lef _slow.lib _fast.lib _typical.lib .gds .v \
	_slow.spef _fast.spef _typical.spef _func.sdc _shift.sdc)

# PICTURES
# The placed layout as DEF, its timing and congestion, and a picture; the final layout
# has its own.
$(POOL_RESULTS)/placed.def: $(POOL_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/pool_reports.tcl
	$(POOL_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/pool_reports.tcl) RUN_LOG_NAME_STEM=3_pool_reports

POOL_DRAW = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	PARTITION_LEF=$(POOL_PARTITION_VIEWS)/$(CLUSTER).lef openroad -no_splash -exit $(FLOW_SCRIPTS)/pool_picture.tcl

$(POOL_PICTURE): $(POOL_RESULTS)/placed.def $(FLOW_SCRIPTS)/pool_picture.tcl
	DEF=$< PICTURE=$@ $(POOL_DRAW) > $(POOL_WORK)/picture.log 2>&1 || { tail -20 $(POOL_WORK)/picture.log; exit 1; }

$(POOL_FINAL_PICTURE): $(POOL_RESULTS)/6_final.def $(FLOW_SCRIPTS)/pool_picture.tcl
	DEF=$< PICTURE=$@ $(POOL_DRAW) > $(POOL_WORK)/final_picture.log 2>&1 || { tail -20 $(POOL_WORK)/final_picture.log; exit 1; }

.PHONY: pool-synth pool-floorplan pool-gp pool-place pool-placed-reports
.PHONY: pool-cts pool-grt pool-route pool-eco pool-final pool-gds pool-views
pool-synth: $(POOL_RESULTS)/1_synth.odb
pool-floorplan: $(POOL_RESULTS)/2_floorplan.odb
pool-gp: $(POOL_RESULTS)/3_3_place_gp.odb
pool-place: $(POOL_RESULTS)/3_place.odb
pool-placed-reports: $(POOL_PICTURE)
pool-cts: $(POOL_RESULTS)/4_cts.odb
pool-grt: $(POOL_RESULTS)/5_1_grt.odb
pool-route: $(POOL_RESULTS)/5_2_route.odb
pool-eco: $(POOL_RESULTS)/5_route.odb
pool-final: $(POOL_REPORTS)/6_routed_timing.rpt $(POOL_REPORTS)/6_flat_arrival.rpt $(POOL_FINAL_PICTURE)
pool-gds: $(POOL_RESULTS)/6_final.gds
pool-views: $(POOL_VIEWS)

.PHONY: clean-pool-layout
clean-pool-layout:
	rm -rf $(POOL_WORK)
