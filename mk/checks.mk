# FLOW GATES
# The gate reads the global-placement database with the SDC of that stage, and the
# stage logs beside it.
GATE_GP_SCRIPT = $(abspath scripts/check_gp.tcl)

.PHONY: gate-cluster-gp
gate-cluster-gp: $(CLUSTER_RESULTS)/3_3_place_gp.odb
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(GATE_GP_SCRIPT) RUN_LOG_NAME_STEM=gate_gp

# GATE CASES
# Each case spoils a copy of the placed results and logs, and the gate must then fail
# on the check that the case names (gp_CHECK_what.tcl). The cases read the results of
# the last cluster-gp run and leave them as they are.
GATE_CASES = $(sort $(wildcard tests/cases/gp_*.tcl))
GATE_CASE_WORK = $(abspath $(BUILD_DIR))/checks/cluster_gp

.PHONY: gate-cases $(GATE_CASES)
gate-cases: $(GATE_CASES)

$(GATE_CASES): case_work = $(GATE_CASE_WORK)/$(basename $(notdir $@))
$(GATE_CASES): case_check = $(word 2,$(subst _, ,$(basename $(notdir $@))))
$(GATE_CASES):
	rm -rf $(case_work)
	mkdir -p $(case_work)/results/asap7/$(CLUSTER)/base $(case_work)/logs/asap7/$(CLUSTER)/base
	cp $(CLUSTER_RESULTS)/3_3_place_gp.odb $(CLUSTER_RESULTS)/2_floorplan.sdc $(case_work)/results/asap7/$(CLUSTER)/base/
	cp $(CLUSTER_WORK)/logs/asap7/$(CLUSTER)/base/[123]_*.log $(case_work)/logs/asap7/$(CLUSTER)/base/
	$(CLUSTER_FLOW) WORK_HOME=$(case_work) run RUN_SCRIPT=$(abspath $@) RUN_LOG_NAME_STEM=case > /dev/null
	if $(CLUSTER_FLOW) WORK_HOME=$(case_work) run RUN_SCRIPT=$(GATE_GP_SCRIPT) RUN_LOG_NAME_STEM=gate_gp > /dev/null; then \
		echo "$@: the gate passed a spoilt layout"; exit 1; fi
	grep '^GATE' $(case_work)/logs/asap7/$(CLUSTER)/base/gate_gp.log
	grep -q '^GATE $(case_check):' $(case_work)/logs/asap7/$(CLUSTER)/base/gate_gp.log
