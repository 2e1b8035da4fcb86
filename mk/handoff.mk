# HAND-OFF READ-BACK
# Every view is read once by the tool that takes it in: the abstract and the timing views
# by OpenROAD, the GDS by KLayout, and the netlist with each SPEF and each SDC by OpenSTA.
# The checks build no view, so one that is missing fails its check.
HANDOFF_DIR = $(abspath $(BUILD_DIR))/handoff
HANDOFF_CHECK_DIR = $(CHECKS_DIR)/handoff
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
HANDOFF_TIMER = openroad -no_splash -no_init -exit
HANDOFF_STA = sta -no_splash -no_init -exit
PYTHON_EXE ?= python3

KIT_CORNER_slow = SS
KIT_CORNER_fast = FF
KIT_CORNER_typical = TT

# The flow writes the die area on the kit's outline layer. The kit's SRAM macros have no
# layout, so their cells are empty in every GDS.
OUTLINE_LAYER = 235/0
EMPTY_CELLS = fake.*

# $(1) is the log and $(2) the session. The log's end is shown when the session stopped
# before its summary line.
handoff_session = mkdir -p $(HANDOFF_CHECK_DIR); \
	$(2) > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep '^HANDOFF' $(HANDOFF_CHECK_DIR)/$(1).log || tail -5 $(HANDOFF_CHECK_DIR)/$(1).log; \
	test $$status -eq 0

# $(1) is the level and $(2) the corner. The top links the partition through its timing
# view of the same corner.
handoff_libs = $(call corner_libs,$(KIT_CORNER_$(2))) $(MACRO_LIBS) \
	$(if $(filter $(POOL),$(1)),$(CLUSTER_HANDOFF)/$(CLUSTER)_$(2).lib)

handoff_level = $(word 1,$(subst -, ,$(1)))
handoff_variant = $(word 2,$(subst -, ,$(1)))

HANDOFF_LIBS = $(foreach corner,SS FF TT,$(call corner_libs,$(corner)))

handoff_checks = handoff-check-abstract-$(1) handoff-check-gds-$(1) \
	$(HANDOFF_CORNERS:%=handoff-check-spef-$(1)-%) $(HANDOFF_MODES:%=handoff-check-sdc-$(1)-%)
HANDOFF_CHECKS = $(call handoff_checks,$(CLUSTER)) $(call handoff_checks,$(POOL))

# ABSTRACT AND TIMING VIEWS
$(filter handoff-check-abstract-%,$(HANDOFF_CHECKS)): handoff-check-abstract-%:
	@$(call handoff_session,$*_abstract,VIEW_CELL=$* TECH_LEF=$(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
		VIEW_LEF=$(HANDOFF_DIR)/$*/$*.lef VIEW_LIBS="$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$*/$*_%.lib)" \
		$(HANDOFF_TIMER) $(FLOW_SCRIPTS)/handoff_abstract.tcl)

# GDS
handoff-check-gds-$(POOL): PARTITION_GDS = VIEW_PARTITION=$(CLUSTER) VIEW_PARTITION_COUNT=4 \
	VIEW_PARTITION_LEF=$(CLUSTER_HANDOFF)/$(CLUSTER).lef

$(filter handoff-check-gds-%,$(HANDOFF_CHECKS)): handoff-check-gds-%:
	@$(call handoff_session,$*_gds,VIEW_CELL=$* VIEW_GDS=$(HANDOFF_DIR)/$*/$*.gds VIEW_LEF=$(HANDOFF_DIR)/$*/$*.lef \
		OUTLINE_LAYER=$(OUTLINE_LAYER) ALLOW_EMPTY='$(EMPTY_CELLS)' $(PARTITION_GDS) \
		$(PYTHON_EXE) $(FLOW_SCRIPTS)/handoff_layout.py)

# NETLIST AND SPEF
$(filter handoff-check-spef-%,$(HANDOFF_CHECKS)): handoff-check-spef-%: $(HANDOFF_LIBS)
	@$(call handoff_session,$(subst -,_,$*)_spef,VIEW_CELL=$(call handoff_level,$*) \
		VIEW_NETLIST=$(HANDOFF_DIR)/$(call handoff_level,$*)/$(call handoff_level,$*).v \
		VIEW_SPEF=$(HANDOFF_DIR)/$(call handoff_level,$*)/$(subst -,_,$*).spef \
		VIEW_LIBS="$(call handoff_libs,$(call handoff_level,$*),$(call handoff_variant,$*))" \
		$(HANDOFF_STA) $(FLOW_SCRIPTS)/handoff_netlist.tcl)

# SDC
# Each mode's file must be exactly the files that sign-off reads for that mode, and is read
# on the netlist with the slow libraries, at which setup is signed off.
$(filter handoff-check-sdc-%,$(HANDOFF_CHECKS)): handoff-check-sdc-%: $(HANDOFF_LIBS)
	@python3 $(FLOW_SCRIPTS)/handoff_sdc.py signoff/$(call handoff_level,$*).toml $(call handoff_variant,$*) \
		$(HANDOFF_DIR)/$(call handoff_level,$*)/$(subst -,_,$*).sdc --check
	@$(call handoff_session,$(subst -,_,$*)_sdc,VIEW_CELL=$(call handoff_level,$*) \
		VIEW_NETLIST=$(HANDOFF_DIR)/$(call handoff_level,$*)/$(call handoff_level,$*).v \
		VIEW_SDC=$(HANDOFF_DIR)/$(call handoff_level,$*)/$(subst -,_,$*).sdc \
		VIEW_LIBS="$(call handoff_libs,$(call handoff_level,$*),slow)" \
		$(HANDOFF_STA) $(FLOW_SCRIPTS)/handoff_netlist.tcl)

.PHONY: handoff-check-cluster handoff-check-pool $(HANDOFF_CHECKS)
handoff-check-cluster: $(call handoff_checks,$(CLUSTER))
handoff-check-pool: $(call handoff_checks,$(POOL))
