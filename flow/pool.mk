# TOP LAYOUT
# The top runs the stock flow like the partition, one stage at a time, with the partition
# as a hardened block.
POOL_WORK = $(abspath $(BUILD_DIR))/flow/pool
POOL_RESULTS = $(POOL_WORK)/results/asap7/pool/base
POOL_CONFIG = $(abspath flow/pool/config.mk)
POOL_PICTURE = $(abspath $(BUILD_DIR))/flow/pool_placed.png

# The partition's hand-off views: its abstract and its slow timing view. To start before the
# partition is routed, give POOL_PARTITION_LEF=$(POOL_EARLY_LEF) and an empty
# POOL_PARTITION_LIBS. That abstract is taken from the partition's placed database and gives
# the outline, the pins and the supply straps but no timing, so no path into a partition is
# then timed.
POOL_PARTITION_LEF ?= $(CLUSTER_HANDOFF)/cluster.lef
POOL_PARTITION_LIBS ?= $(CLUSTER_HANDOFF)/cluster_slow.lib
POOL_PARTITION_DB ?= $(CLUSTER_RESULTS)/3_place.odb
POOL_EARLY_LEF = $(POOL_WORK)/partition/cluster.lef

POOL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(POOL_CONFIG) WORK_HOME=$(POOL_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/pool/pool.v) \
	POOL_PARTITION_LEF="$(POOL_PARTITION_LEF)" POOL_PARTITION_LIBS="$(POOL_PARTITION_LIBS)"

$(POOL_EARLY_LEF): $(POOL_PARTITION_DB) $(FLOW_SCRIPTS)/pool_abstract.tcl
	mkdir -p $(@D)
	PARTITION_DB=$(POOL_PARTITION_DB) PARTITION_LEF=$@ \
		$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/pool_abstract.tcl \
		> $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }

$(POOL_RESULTS)/1_synth.odb: $(SYNTH_DIR)/pool/pool.v constraints/pool_func.sdc $(POOL_CONFIG) \
		$(POOL_PARTITION_LEF) $(POOL_PARTITION_LIBS)
	mkdir -p $(@D)
	cp $(SYNTH_DIR)/pool/pool.v $(@D)/1_2_yosys.v
	cp constraints/pool_func.sdc $(@D)/1_2_yosys.sdc
	$(POOL_FLOW) do-1_synth

$(POOL_RESULTS)/2_floorplan.odb: $(POOL_RESULTS)/1_synth.odb \
		$(addprefix $(FLOW_SCRIPTS)/,pool_outline.tcl pool_partitions.tcl pool_pins.tcl \
		pool_srams.tcl pool_regions.tcl pool_pdn.tcl)
	$(POOL_FLOW) do-floorplan

$(POOL_RESULTS)/3_place.odb: $(POOL_RESULTS)/2_floorplan.odb
	$(POOL_FLOW) do-place

# The placed layout as DEF, its timing and congestion, and a picture.
$(POOL_RESULTS)/placed.def: $(POOL_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/pool_reports.tcl
	$(POOL_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/pool_reports.tcl) RUN_LOG_NAME_STEM=3_pool_reports

$(POOL_PICTURE): $(POOL_RESULTS)/placed.def $(FLOW_SCRIPTS)/pool_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		PARTITION_LEF=$(POOL_PARTITION_LEF) DEF=$< PICTURE=$@ \
		openroad -no_splash -exit $(FLOW_SCRIPTS)/pool_picture.tcl > $(POOL_WORK)/picture.log 2>&1 \
		|| { tail -20 $(POOL_WORK)/picture.log; exit 1; }

.PHONY: pool-abstract pool-synth pool-floorplan pool-place pool-placed-reports
pool-abstract: $(POOL_EARLY_LEF)
pool-synth: $(POOL_RESULTS)/1_synth.odb
pool-floorplan: $(POOL_RESULTS)/2_floorplan.odb
pool-place: $(POOL_RESULTS)/3_place.odb
pool-placed-reports: $(POOL_PICTURE)

.PHONY: clean-pool-layout
clean-pool-layout:
	rm -rf $(POOL_WORK)
