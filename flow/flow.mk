RTL_FILES = $(shell cat $(RTL_LIST))

# SYNTHESIS
SYNTH_DIR = $(BUILD_DIR)/synth

# A level is synthesized into a folder of its own, and its results replace the last ones
# only when the netlist differs, so that the layout behind it runs again for a change of
# logic and not for a file touched elsewhere in the RTL.
# $(1) is the cell and $(2) the level, whose constraints serve every configuration.
define synthesize
	rm -rf $(@D)/next
	mkdir -p $(@D)/next
	SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_PARTITIONS=$(CLUSTER) \
		$(SYNTH) $(1) $(@D)/next constraints/$(2)_func.sdc $(RTL_FILES) > $(@D)/next/synth.log 2>&1 || { tail -20 $(@D)/next/synth.log; exit 1; }
	if cmp -s $(@D)/next/$(1).v $@; then echo "$(1): netlist unchanged"; else cp -a $(@D)/next/. $(@D)/; fi
	rm -rf $(@D)/next
endef

$(SYNTH_DIR)/$(CLUSTER)/$(CLUSTER).v: $(RTL_LIST) $(RTL_FILES) constraints/cluster_func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,$(CLUSTER),cluster)

$(SYNTH_DIR)/$(POOL)/$(POOL).v: $(RTL_LIST) $(RTL_FILES) constraints/pool_func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,$(POOL),pool)

.PHONY: synth-cluster synth-pool
synth-cluster: $(SYNTH_DIR)/$(CLUSTER)/$(CLUSTER).v
synth-pool: $(SYNTH_DIR)/$(POOL)/$(POOL).v

# CLUSTER LAYOUT
# Each stage keeps its database in the flow's results folder, and a stage runs again only
# when its input or its own scripts changed. The stock Makefile's do- targets run a stage
# without looking at dependencies, so the dependencies live here.
CLUSTER_WORK = $(abspath $(BUILD_DIR))/flow/$(CLUSTER)
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/$(CLUSTER)/base
CLUSTER_REPORTS = $(CLUSTER_WORK)/reports/asap7/$(CLUSTER)/base
CLUSTER_CONFIG = $(abspath flow/$(CLUSTER)/config.mk)
FLOW_SCRIPTS = flow/scripts

# The platform's list is replaced whole on the command line, since the platform sets it
# after the design's configuration. Scan flops may be resized once they are swapped in,
# but no new clock gate and no DFFHQx4, which has no scan twin, may appear.
CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*

CLUSTER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(CLUSTER_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(CLUSTER)/$(CLUSTER).v) \
	DONT_USE_CELLS="$(CLUSTER_DONT_USE)"

$(CLUSTER_RESULTS)/1_synth.odb: $(SYNTH_DIR)/$(CLUSTER)/$(CLUSTER).v constraints/cluster_func.sdc $(CLUSTER_CONFIG)
	mkdir -p $(@D)
	cp $(SYNTH_DIR)/$(CLUSTER)/$(CLUSTER).v $(@D)/1_2_yosys.v
	cp constraints/cluster_func.sdc $(@D)/1_2_yosys.sdc
	$(CLUSTER_FLOW) do-1_synth

$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_RESULTS)/1_synth.odb \
		$(addprefix $(FLOW_SCRIPTS)/,cluster_outline.tcl cluster_pins.tcl scan_swap.tcl \
		cluster_banks.tcl cluster_taps.tcl cluster_pdn.tcl macro_via_pads.tcl)
	$(CLUSTER_FLOW) do-floorplan

$(CLUSTER_RESULTS)/3_3_place_gp.odb: $(CLUSTER_RESULTS)/2_floorplan.odb $(FLOW_SCRIPTS)/scan_stitch.tcl
	$(CLUSTER_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement ends with the flow's timing repair after detailed placement, and its result
# stands as the placed design. The slot lines and the write data reach every bank across
# the partition, and the placer alone leaves such nets unbuffered.
$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_RESULTS)/3_3_place_gp.odb $(FLOW_SCRIPTS)/dont_use.tcl
	$(CLUSTER_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb $@

# CLOCK TREE AND ROUTING
$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_RESULTS)/3_place.odb \
		$(addprefix $(FLOW_SCRIPTS)/,cluster_cts_pre.tcl cluster_cts_post.tcl clock_arrival.tcl)
	$(CLUSTER_FLOW) do-4_1_cts do-4_cts

$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_RESULTS)/4_cts.odb
	$(CLUSTER_FLOW) do-5_1_grt

$(CLUSTER_RESULTS)/5_2_route.odb: $(CLUSTER_RESULTS)/5_1_grt.odb
	$(CLUSTER_FLOW) do-5_2_route

# ECO ON THE ROUTED DATABASE
# The routed database with its fillers is repaired on its extracted wires where they still
# break a limit or miss setup or hold, and passes through as the same file where they do
# not. The final stage reads the result as 5_route.odb. With ECO_REPAIR = 0 the stage only
# reports.
ECO_REPAIR ?= 1
ECO_FLOW_SETTINGS = ECO_REPAIR=$(ECO_REPAIR) ECO_SETTINGS=$(ECO_SETTINGS)

$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_RESULTS)/5_2_route.odb $(FLOW_SCRIPTS)/eco_repair.tcl $(ECO_SETTINGS)
	$(CLUSTER_FLOW) do-5_3_fillcell do-5_route.sdc
	$(CLUSTER_FLOW) $(ECO_FLOW_SETTINGS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/eco_repair.tcl) \
		RUN_LOG_NAME_STEM=5_4_eco
	cp $(CLUSTER_RESULTS)/5_4_eco.odb $@

# FINAL DATABASE
# The final report writes 6_final.odb, .def, .v and .spef, and sign-off reads the DEF and
# the GDS. Both corners are then timed on the SPEF.
$(CLUSTER_RESULTS)/6_final.def: $(CLUSTER_RESULTS)/5_route.odb
	$(CLUSTER_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/6_final.def
	$(CLUSTER_FLOW) do-gds

$(CLUSTER_REPORTS)/6_routed_timing.rpt: $(CLUSTER_RESULTS)/6_final.def $(FLOW_SCRIPTS)/routed_reports.tcl
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/routed_reports.tcl) RUN_LOG_NAME_STEM=6_routed_reports
	test -s $@

$(BUILD_DIR)/flow/$(CLUSTER)_final.png: $(CLUSTER_RESULTS)/6_final.def $(FLOW_SCRIPTS)/layout_image.tcl
	LEFS="$(CLUSTER_LEFS)" DEF=$< IMAGE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_SCRIPTS)/layout_image.tcl

# HAND-OFF VIEWS
# The top reads the partition as an abstract and one timing view a corner. Each view is
# written in a session with its own corner alone, from the functional SDC without its
# driving cells.
CLUSTER_HANDOFF = $(abspath $(BUILD_DIR))/handoff/$(CLUSTER)
CLUSTER_VIEW_FLOW = $(CLUSTER_FLOW) HANDOFF_DIR=$(CLUSTER_HANDOFF) \
	VIEW_SDC=$(CLUSTER_HANDOFF)/$(CLUSTER)_views.sdc

$(CLUSTER_HANDOFF)/$(CLUSTER)_views.sdc: constraints/cluster_func.sdc $(FLOW_SCRIPTS)/view_constraints.tcl
	mkdir -p $(@D)
	tclsh $(FLOW_SCRIPTS)/view_constraints.tcl $< $@

$(CLUSTER_HANDOFF)/$(CLUSTER)_%.lib: $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_HANDOFF)/$(CLUSTER)_views.sdc \
		$(FLOW_SCRIPTS)/cluster_timing_view.tcl
	$(CLUSTER_VIEW_FLOW) VIEW_CORNER=$* run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/cluster_timing_view.tcl) \
		RUN_LOG_NAME_STEM=7_view_$*
	test -s $@ && test -s $(@D)/$(CLUSTER)_$*.spef

$(CLUSTER_HANDOFF)/$(CLUSTER).lef: $(CLUSTER_RESULTS)/6_final.def $(FLOW_SCRIPTS)/cluster_abstract.tcl
	mkdir -p $(@D)
	$(CLUSTER_VIEW_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/cluster_abstract.tcl) \
		RUN_LOG_NAME_STEM=7_abstract
	test -s $@ && test -s $(@D)/$(CLUSTER).v

$(CLUSTER_HANDOFF)/$(CLUSTER).gds: $(CLUSTER_RESULTS)/6_final.gds
	cp $< $@

# The session of the abstract also writes the netlist, and the session of each timing view
# the SPEF of its corner.
$(CLUSTER_HANDOFF)/$(CLUSTER).v: | $(CLUSTER_HANDOFF)/$(CLUSTER).lef
	test -s $@ || { echo "$@ is missing, remove $| to write both again"; exit 1; }

$(CLUSTER_HANDOFF)/$(CLUSTER)_%.spef: | $(CLUSTER_HANDOFF)/$(CLUSTER)_%.lib
	test -s $@ || { echo "$@ is missing, remove $| to write both again"; exit 1; }

# The slow session also writes the mean clock arrival over the partition's registers, which
# the top's budget repair counts from.
$(CLUSTER_HANDOFF)/$(CLUSTER)_slow_tree.txt: | $(CLUSTER_HANDOFF)/$(CLUSTER)_slow.lib
	test -s $@ || { echo "$@ is missing, remove $| to write both again"; exit 1; }

# One SDC a mode: the files that sign-off reads for that mode, joined in their order.
$(CLUSTER_HANDOFF)/$(CLUSTER)_%.sdc: signoff/$(CLUSTER).toml $(FLOW_SCRIPTS)/handoff_sdc.py $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	python3 $(FLOW_SCRIPTS)/handoff_sdc.py $< $* $@

CLUSTER_VIEWS = $(addprefix $(CLUSTER_HANDOFF)/$(CLUSTER),.lef _slow.lib _fast.lib _typical.lib .gds .v \
	_slow.spef _fast.spef _typical.spef _func.sdc _shift.sdc)

# The placed layout as DEF, for sign-off's early run and the pictures, and its timing at
# both corners.
$(CLUSTER_RESULTS)/placed.def: $(CLUSTER_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/placed_reports.tcl
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/placed_reports.tcl) RUN_LOG_NAME_STEM=3_placed_reports

CLUSTER_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

$(BUILD_DIR)/flow/$(CLUSTER)_placed.png: $(CLUSTER_RESULTS)/placed.def $(FLOW_SCRIPTS)/layout_image.tcl
	LEFS="$(CLUSTER_LEFS)" DEF=$< IMAGE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_SCRIPTS)/layout_image.tcl

# A trial global route of the placed design, which is not kept as a stage.
.PHONY: cluster-route-trial
cluster-route-trial: $(CLUSTER_RESULTS)/3_place.odb
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/route_trial.tcl) RUN_LOG_NAME_STEM=3_route_trial

# A trial of the bank arrangement on the placed partition: the worst path of each leg of
# the lookup and write pipeline, and a trial global route with its overflowed gcells by
# region and as a map. CLUSTER_BANK_ROWS=2 with a CLUSTER_WORK of its own places the
# banks two high.
.PHONY: cluster-legs
cluster-legs: $(CLUSTER_RESULTS)/3_place.odb
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/cluster_legs.tcl) RUN_LOG_NAME_STEM=3_legs
	python3 $(FLOW_SCRIPTS)/congestion_map.py $(CLUSTER_REPORTS)/3_legs_outline.txt \
		$(CLUSTER_REPORTS)/3_legs_congestion.rpt $(CLUSTER_WORK)/$(CLUSTER)_congestion.png

# The placed partition against its floorplan and scan targets, and that check's own case
# of a bad input, which it must refuse.
.PHONY: cluster-check-floorplan cluster-check-floorplan-cases
cluster-check-floorplan: $(CLUSTER_RESULTS)/placed.def
	DEF=$< CONFIG=flow/$(CLUSTER)/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

cluster-check-floorplan-cases: $(CLUSTER_RESULTS)/placed.def
	tests/cases/floorplan_bank_r90.sh $<

.PHONY: cluster-synth cluster-floorplan cluster-gp cluster-place cluster-placed-def cluster-picture
.PHONY: cluster-cts cluster-grt cluster-route cluster-eco cluster-final cluster-gds cluster-views
cluster-synth: $(CLUSTER_RESULTS)/1_synth.odb
cluster-floorplan: $(CLUSTER_RESULTS)/2_floorplan.odb
cluster-gp: $(CLUSTER_RESULTS)/3_3_place_gp.odb
cluster-place: $(CLUSTER_RESULTS)/3_place.odb
cluster-placed-def: $(CLUSTER_RESULTS)/placed.def
cluster-picture: $(BUILD_DIR)/flow/$(CLUSTER)_placed.png
cluster-cts: $(CLUSTER_RESULTS)/4_cts.odb
cluster-grt: $(CLUSTER_RESULTS)/5_1_grt.odb
cluster-route: $(CLUSTER_RESULTS)/5_2_route.odb
cluster-eco: $(CLUSTER_RESULTS)/5_route.odb
cluster-final: $(CLUSTER_REPORTS)/6_routed_timing.rpt $(BUILD_DIR)/flow/$(CLUSTER)_final.png
cluster-gds: $(CLUSTER_RESULTS)/6_final.gds
cluster-views: $(CLUSTER_VIEWS)

.PHONY: clean-cluster-layout
clean-cluster-layout:
	rm -rf $(CLUSTER_WORK)
