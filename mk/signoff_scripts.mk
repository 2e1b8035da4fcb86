# SIGN-OFF SCRIPTS
# Checks of our own for what sign-off does not measure. Each prints FIGURE lines, and fails
# on a miss and on any input that it cannot read.
CHECKS_DIR = $(abspath $(BUILD_DIR))/checks
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR = $(KIT_DIR)/lef
KIT_MODEL_DIR = $(KIT_DIR)/verilog/stdcell

# Each level's final netlist, DEF and extracted parasitics, as its sign-off run wrote them
# into its own folder under build/signoff.
CLUSTER_SIGNOFF ?= $(SIGNOFF_RUNS)/$(CLUSTER)
POOL_SIGNOFF ?= $(SIGNOFF_RUNS)/$(POOL)
CLUSTER_FINAL = $(CLUSTER_SIGNOFF)/layout/final.v
POOL_FINAL = $(POOL_SIGNOFF)/layout/final.v
POOL_FINAL_DEF = $(POOL_SIGNOFF)/layout/final.def
PARTITIONS = u_cluster0 u_cluster1 u_cluster2 u_cluster3

.PHONY: signoff-scripts
signoff-scripts: xcheck scan-shift-cluster scan-shift-pool flat-timing clock-arrival port-budgets layout-targets \
	cell-groups

# LIBRARIES
# The kit's clock gates put a condition on ENA and SE on their clock arc, and OpenSTA drops
# the arc where either is held at 1, which leaves the gated registers untimed in shift
# mode. The copy leaves the condition out, as sign-off's own copy does.
FLAVOURS = RVT LVT SLVT
GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
corner_libs = $(foreach flavour,$(FLAVOURS),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
	AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
	OA_$(flavour)_$(1)_nldm_211120.lib.gz SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) \
	$(CHECKS_DIR)/liberty/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
MACRO_LIBS = $(addprefix $(KIT_LIB_DIR)/,fakeram_256x128.lib fakeregfile_64x64.lib fakeram7_256x32.lib)
CHECK_LEFS = $(addprefix $(KIT_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
	fakeregfile_64x64.lef fakeram7_256x32.lef)

$(CHECKS_DIR)/liberty/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	grep -q '$(GATE_CONDITION)' $<
	sed '/$(GATE_CONDITION)/d' $< > $@

# FOUR-STATE RUN
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_CELLS = $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SIM = $(SIM) $(SIM_TOP) xcheck_tb $(SIM_NO_TIMING) $(wildcard macros/*.sv) $(SIM_LIBRARY) $(XCHECK_CELLS) tb/xcheck_tb.sv
XCHECK_DEFINES = $(addprefix $(SIM_DEFINE),$(RTL_DEFINES))

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) $(XCHECK_DEFINES) $(RTL_FILES) > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
		grep 'FIGURE\|XCHECK' $(XCHECK_DIR)/xcheck.log; \
		test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# SCAN SHIFT
# The chains are walked in the netlist for their length and inversions, then a random
# pattern is shifted through all of them at once. The kit models one flavour only, so the
# other two are renamed copies.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_MODELS = $(addprefix $(CHECKS_DIR)/cells/cells_,R.v L.v SL.v)
SCAN_LIBS = $(call corner_libs,TT) $(MACRO_LIBS)

$(CHECKS_DIR)/cells/cells_%.v: $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# $(1) is the top, $(2) its netlists, $(3) the flow's stitch report and $(4) the folder.
scan_walk = SCAN_TOP=$(1) SCAN_NETLISTS="$(2)" SCAN_REPORT=$(3) SCAN_LEFS="$(CHECK_LEFS)" \
	SCAN_LIBS="$(SCAN_LIBS)" SCAN_OUT=$(4)/$(1)_chains.txt $(LAYOUT) scripts/scan_chains.tcl \
	> $(4)/$(1)_chains.log 2>&1; status=$$?; grep '^Chain\|^Stitch\|^SCAN' $(4)/$(1)_chains.log; \
	test $$status -eq 0 && grep -q '^SCAN CHAINS' $(4)/$(1)_chains.log
scan_shift = $(SIM) $(SIM_TOP) scan_shift_tb $(SIM_NO_TIMING) $(SIM_DEFINE)SCAN_TOP=$(1) $(SIM_DEFINE)SCAN_CHAINS=$$(wc -l < $(3)/$(1)_chains.txt) \
	$(addprefix $(SIM_LIBRARY) ,$(SCAN_MODELS) $(wildcard macros/*.sv)) $(2) tb/scan_shift_tb.sv \
	$$(cat $(3)/$(1)_chains.txt) +level=$(1) > $(3)/$(1)_shift.log 2>&1; status=$$?; \
	grep 'FIGURE\|SCAN SHIFT' $(3)/$(1)_shift.log; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(3)/$(1)_shift.log

.PHONY: scan-shift-cluster scan-shift-pool
scan-shift-cluster: $(SCAN_MODELS) $(call corner_libs,TT)
	mkdir -p $(SCAN_DIR)
	$(call scan_walk,$(CLUSTER),$(CLUSTER_FINAL),$(CLUSTER_RESULTS)/scan_chains.txt,$(SCAN_DIR))
	$(call scan_shift,$(CLUSTER),$(CLUSTER_FINAL),$(SCAN_DIR))

scan-shift-pool: $(SCAN_MODELS) $(call corner_libs,TT)
	mkdir -p $(SCAN_DIR)
	$(call scan_walk,$(POOL),$(POOL_FINAL) $(CLUSTER_FINAL),$(POOL_RESULTS)/scan_chains.txt,$(SCAN_DIR))
	$(call scan_shift,$(POOL),$(POOL_FINAL) $(CLUSTER_FINAL),$(SCAN_DIR))

# FLAT TIMING
# One session a mode and corner over the top's netlist with the four partitions linked in,
# each level with its own SPEF: setup and hold at SS, hold at FF. The func sessions also
# write the tables that the clock arrival and port budgets are judged from. A session that
# ran keeps its log, whether its slack met or not.
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF
FLAT_LOGS = $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.log)
FLAT_SDC_func = constraints/pool_func.sdc constraints/scan_off.sdc
FLAT_SDC_shift = constraints/pool_shift.sdc
FLAT_INPUTS = $(POOL_FINAL) $(CLUSTER_FINAL) \
	$(POOL_SIGNOFF)/parasitics/SS.spef $(POOL_SIGNOFF)/parasitics/FF.spef \
	$(CLUSTER_SIGNOFF)/parasitics/SS.spef $(CLUSTER_SIGNOFF)/parasitics/FF.spef \
	$(FLAT_SDC_func) $(FLAT_SDC_shift) constraints/cluster_func.sdc

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# $(1) is MODE_CORNER, $(2) the partition's SPEF and $(3) the folder.
flat_session = FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) \
	FLAT_LIBS="$(call corner_libs,$(call flat_corner,$(1))) $(MACRO_LIBS)" \
	FLAT_SDC="$(FLAT_SDC_$(call flat_mode,$(1)))" FLAT_TOP=$(POOL) FLAT_TOP_NETLIST=$(POOL_FINAL) \
	FLAT_TOP_SPEF=$(POOL_SIGNOFF)/parasitics/$(call flat_corner,$(1)).spef \
	FLAT_PARTITION=$(CLUSTER) FLAT_PARTITION_NETLIST=$(CLUSTER_FINAL) \
	FLAT_PARTITION_SPEF=$(2) FLAT_PARTITION_SDC=constraints/cluster_func.sdc \
	FLAT_INSTANCES="$(PARTITIONS)" FLAT_OUT=$(3) $(LAYOUT) scripts/flat_timing.tcl

$(FLAT_DIR)/%.log: scripts/flat_timing.tcl $(FLAT_INPUTS) $(call corner_libs,SS) $(call corner_libs,FF)
	mkdir -p $(@D)
	$(call flat_session,$*,$(CLUSTER_SIGNOFF)/parasitics/$(call flat_corner,$*).spef,$(@D)) \
		> $@.run 2>&1 || { grep '^FLAT\|rror' $@.run; exit 1; }
	mv $@.run $@

.PHONY: flat-timing clock-arrival port-budgets
flat-timing: $(FLAT_LOGS)
	grep -h '^FIGURE\|^FLAT' $^
	! grep -q '^FLAT MISS' $^

clock-arrival: $(FLAT_DIR)/func_SS.log $(FLAT_DIR)/func_FF.log
	tclsh scripts/clock_arrival.tcl $(FLAT_DIR)/func_SS_registers.tsv $(FLAT_DIR)/func_FF_registers.tsv

port-budgets: $(FLAT_DIR)/func_SS.log $(FLAT_DIR)/func_FF.log
	tclsh scripts/port_budgets.tcl $(FLAT_DIR) $(POOL_FINAL_DEF) $(CLUSTER)

# LAYOUT TARGETS
# The partition's floorplan database is the router's own, so the script runs there.
# $(1) is the top's DEF and $(2) the log.
layout_check = PARTITION=$(CLUSTER) PARTITION_NETLIST=$(CLUSTER_FINAL) \
	PARTITION_FLOORPLAN=$(CLUSTER_RESULTS)/2_floorplan.odb PARTITION_LEF=$(CLUSTER_HANDOFF)/$(CLUSTER).lef \
	TOP=$(POOL) TOP_NETLIST=$(POOL_FINAL) TOP_DEF=$(1) $(LAYOUT) scripts/layout_targets.tcl > $(2) 2>&1; \
	status=$$?; grep -v '^read \|^generated-by\|^\[INFO' $(2); \
	test $$status -eq 0 && grep -q '^LAYOUT TARGETS PASS' $(2)

.PHONY: layout-targets
layout-targets:
	mkdir -p $(CHECKS_DIR)
	$(call layout_check,$(POOL_FINAL_DEF),$(CHECKS_DIR)/layout_targets.log)

# CELL GROUPS
# The cells that layout added to each level, by group, from the final DEF of its sign-off
# run against the synthesized netlist, and their total against sign-off's own count.
# $(1) is the sign-off folder, $(2) the synthesized netlist, $(3) further LEFs and $(4) the
# log.
cell_groups = LEFS="$(CHECK_LEFS) $(3)" DEF=$(1)/layout/final.def NETLIST=$(2) REPORT=$(1)/report.json \
	openroad -exit -no_init scripts/cell_groups.tcl > $(4) 2>&1; status=$$?; \
	grep '^NETLIST\|^REMOVED\|^GROUP\|^TOTAL\|^SIGNOFF\|^CELL GROUPS' $(4); test $$status -eq 0

.PHONY: cell-groups
cell-groups:
	mkdir -p $(CHECKS_DIR)
	$(call cell_groups,$(CLUSTER_SIGNOFF),$(SYNTH_DIR)/$(CLUSTER)/$(CLUSTER).v,,$(CHECKS_DIR)/$(CLUSTER)_cell_groups.log)
	$(call cell_groups,$(POOL_SIGNOFF),$(SYNTH_DIR)/$(POOL)/$(POOL).v,$(CLUSTER_HANDOFF)/$(CLUSTER).lef,$(CHECKS_DIR)/$(POOL)_cell_groups.log)

# CASES
# Each case spoils a copy of one input as its script in tests/cases says, and the check
# must then fail with the message that the case names.
CASE_DIR = $(CHECKS_DIR)/cases
SIGNOFF_SCRIPT_CASES = xcheck-case scan-case-unclocked scan-case-cut flat-timing-case flat-hold-case \
	clock-arrival-case port-budgets-case layout-targets-case cell-groups-case

.PHONY: signoff-script-cases $(SIGNOFF_SCRIPT_CASES)
signoff-script-cases: $(SIGNOFF_SCRIPT_CASES)

xcheck-case:
	rm -rf $(CASE_DIR)/xcheck
	tests/cases/xcheck_epoch_unreset.sh $(CASE_DIR)/xcheck
	if $(XCHECK_SIM) $(addprefix $(CASE_DIR)/xcheck/,$(RTL_FILES)) > $(CASE_DIR)/xcheck/xcheck.log 2>&1; then \
		echo "$@: the four-state run passed an RTL without the reset of epoch_cur"; exit 1; fi
	grep -m 3 'XCHECK' $(CASE_DIR)/xcheck/xcheck.log
	grep -q 'epoch_cur has 3 unknown bits' $(CASE_DIR)/xcheck/xcheck.log

scan-case-unclocked: $(SCAN_MODELS) $(call corner_libs,TT)
	rm -rf $(CASE_DIR)/scan_unclocked
	mkdir -p $(CASE_DIR)/scan_unclocked
	tests/cases/scan_flop_unclocked.sh $(CLUSTER_FINAL) $(CASE_DIR)/scan_unclocked/$(CLUSTER).v
	$(call scan_walk,$(CLUSTER),$(CASE_DIR)/scan_unclocked/$(CLUSTER).v,,$(CASE_DIR)/scan_unclocked)
	if { $(call scan_shift,$(CLUSTER),$(CASE_DIR)/scan_unclocked/$(CLUSTER).v,$(CASE_DIR)/scan_unclocked); }; then \
		echo "$@: the shift passed a chain with an unclocked flop"; exit 1; fi
	grep -q 'SCAN SHIFT FAIL' $(CASE_DIR)/scan_unclocked/$(CLUSTER)_shift.log

scan-case-cut: $(call corner_libs,TT)
	rm -rf $(CASE_DIR)/scan_cut
	mkdir -p $(CASE_DIR)/scan_cut
	tests/cases/scan_chain_cut.sh $(CLUSTER_FINAL) $(CASE_DIR)/scan_cut/$(CLUSTER).v
	if { $(call scan_walk,$(CLUSTER),$(CASE_DIR)/scan_cut/$(CLUSTER).v,,$(CASE_DIR)/scan_cut); }; then \
		echo "$@: the walk passed a cut chain"; exit 1; fi
	grep -q '^SCAN FAIL: chain [0-9]* reaches 0 scan inputs' $(CASE_DIR)/scan_cut/$(CLUSTER)_chains.log

flat-timing-case: $(FLAT_INPUTS) $(call corner_libs,SS)
	rm -rf $(CASE_DIR)/flat
	mkdir -p $(CASE_DIR)/flat
	tests/cases/flat_spef_empty.sh $(CLUSTER_SIGNOFF)/parasitics/SS.spef $(CASE_DIR)/flat/SS.spef
	if $(call flat_session,func_SS,$(CASE_DIR)/flat/SS.spef,$(CASE_DIR)/flat) > $(CASE_DIR)/flat/func_SS.log 2>&1; then \
		echo "$@: flat timing ran with no parasitics in the partitions"; exit 1; fi
	grep '^FLAT' $(CASE_DIR)/flat/func_SS.log
	grep -q '^FLAT FAIL: [0-9]* loaded nets have no parasitics' $(CASE_DIR)/flat/func_SS.log

# Hold at the slow corner, judged in the same session as setup.
flat-hold-case: FLAT_SDC_func = constraints/pool_func.sdc $(CASE_DIR)/flat_hold/scan_off.sdc
flat-hold-case: $(FLAT_INPUTS) $(call corner_libs,SS)
	rm -rf $(CASE_DIR)/flat_hold
	mkdir -p $(CASE_DIR)/flat_hold
	tests/cases/flat_hold_uncertainty.sh constraints/scan_off.sdc $(CASE_DIR)/flat_hold/scan_off.sdc
	$(call flat_session,func_SS,$(CLUSTER_SIGNOFF)/parasitics/SS.spef,$(CASE_DIR)/flat_hold) \
		> $(CASE_DIR)/flat_hold/func_SS.log 2>&1
	grep '^FLAT' $(CASE_DIR)/flat_hold/func_SS.log
	grep -q '^FLAT MISS: hold slack in func at SS' $(CASE_DIR)/flat_hold/func_SS.log

clock-arrival-case: $(FLAT_DIR)/func_SS.log
	rm -rf $(CASE_DIR)/clock_arrival
	mkdir -p $(CASE_DIR)/clock_arrival
	tests/cases/clock_arrival_late_register.sh $(FLAT_DIR)/func_SS_registers.tsv \
		$(CASE_DIR)/clock_arrival/func_SS_registers.tsv
	if tclsh scripts/clock_arrival.tcl $(CASE_DIR)/clock_arrival/func_SS_registers.tsv \
		> $(CASE_DIR)/clock_arrival/check.log 2>&1; then \
		echo "$@: the clock-arrival check passed a register 60 ps late"; exit 1; fi
	grep '^CLOCK ARRIVAL' $(CASE_DIR)/clock_arrival/check.log
	grep -q '^CLOCK ARRIVAL MISS: SS' $(CASE_DIR)/clock_arrival/check.log

port-budgets-case: $(FLAT_DIR)/func_SS.log $(FLAT_DIR)/func_FF.log
	rm -rf $(CASE_DIR)/port_budgets
	mkdir -p $(CASE_DIR)/port_budgets
	cp $(FLAT_DIR)/func_*.tsv $(CASE_DIR)/port_budgets/
	tests/cases/port_budgets_tight_request.sh $(FLAT_DIR)/func_SS_budgets.sdc \
		$(CASE_DIR)/port_budgets/func_SS_budgets.sdc
	if tclsh scripts/port_budgets.tcl $(CASE_DIR)/port_budgets $(POOL_FINAL_DEF) $(CLUSTER) \
		> $(CASE_DIR)/port_budgets/check.log 2>&1; then \
		echo "$@: the port-budget check passed 100 ps on the request inputs"; exit 1; fi
	grep '^PORT BUDGETS\|setup: least' $(CASE_DIR)/port_budgets/check.log
	grep -q 'setup: least margin -[0-9.]* ps at req_' $(CASE_DIR)/port_budgets/check.log

layout-targets-case:
	rm -rf $(CASE_DIR)/layout
	mkdir -p $(CASE_DIR)/layout
	tests/cases/layout_channel_wide.sh $(POOL_FINAL_DEF) $(CASE_DIR)/layout/final.def
	if { $(call layout_check,$(CASE_DIR)/layout/final.def,$(CASE_DIR)/layout/check.log); }; then \
		echo "$@: the layout check passed channels 5 um too wide"; exit 1; fi
	grep -q '^LAYOUT TARGETS MISS: a plain channel' $(CASE_DIR)/layout/check.log

# The partition's layout against the top's sign-off count.
cell-groups-case:
	rm -rf $(CASE_DIR)/cell_groups
	mkdir -p $(CASE_DIR)/cell_groups
	if LEFS="$(CHECK_LEFS)" DEF=$(CLUSTER_SIGNOFF)/layout/final.def NETLIST=$(SYNTH_DIR)/$(CLUSTER)/$(CLUSTER).v \
		REPORT=$(POOL_SIGNOFF)/report.json openroad -exit -no_init scripts/cell_groups.tcl \
		> $(CASE_DIR)/cell_groups/check.log 2>&1; then \
		echo "$@: the groups passed against another level's count"; exit 1; fi
	grep '^CELL GROUPS' $(CASE_DIR)/cell_groups/check.log
	grep -q '^CELL GROUPS FAIL: sign-off counts' $(CASE_DIR)/cell_groups/check.log
