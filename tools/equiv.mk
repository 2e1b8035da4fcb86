# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the resolved build folder with every input one folder below.
EQUIV_CLUSTER := $(shell realpath -m $(BUILD_DIR)/equiv/$(CLUSTER))
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The reference keeps the clock gates and banks as cells of their libraries, and leaves
# out scan_out, which the stitch connects after synthesis.
EQUIV_REFERENCE = $(SYNTH_EXE) ref --top $(CLUSTER) $(addprefix -D ,$(RTL_DEFINES)) \
	--lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	--lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib \
	--remove-port scan_out

.PHONY: equiv-cluster
equiv-cluster: $(CLUSTER_RESULTS)/3_3_place_gp.odb
	rm -rf $(EQUIV_CLUSTER)
	mkdir -p $(EQUIV_CLUSTER)/in
	DATABASE=$< NETLIST=$(EQUIV_CLUSTER)/$(CLUSTER)_gp.v CHECK_NETLIST=$(EQUIV_CLUSTER)/in/$(CLUSTER)_gp.v \
		$(LAYOUT) scripts/equiv_netlist.tcl > $(EQUIV_CLUSTER)/netlist.log 2>&1
	$(EQUIV_REFERENCE) --findings $(EQUIV_CLUSTER)/findings.txt -o $(EQUIV_CLUSTER)/in/$(CLUSTER)_ref.v \
		$(RTL_FILES) > $(EQUIV_CLUSTER)/reference.log 2>&1
	cp -r $(SYNTH_DIR)/$(CLUSTER)/stages $(EQUIV_CLUSTER)/in/stages
	sed 's|@LIB_DIR@|$(EQUIV_LIB_DIR)|; s|@TOP@|$(CLUSTER)|g' tools/equiv_cluster.yaml > $(EQUIV_CLUSTER)/job.yaml
	cd $(EQUIV_CLUSTER) && $(EQUIV) job.yaml > equiv.out 2>&1; status=$$?; \
		tail -1 $(EQUIV_CLUSTER)/equiv.out; exit $$status

# CASE
# The same job on a copy of the checked netlist that a case script has spoilt. Exactly
# exit 1 (a difference found) passes here.
EQUIV_CASE ?= tests/cases/equiv_bad_gate.sh
EQUIV_CASE_DIR = $(EQUIV_CLUSTER)_case

.PHONY: equiv-cluster-case
equiv-cluster-case: equiv-cluster
	rm -rf $(EQUIV_CASE_DIR)
	cp -r $(EQUIV_CLUSTER) $(EQUIV_CASE_DIR)
	rm -f $(EQUIV_CASE_DIR)/equiv.out $(EQUIV_CASE_DIR)/equiv.log $(EQUIV_CASE_DIR)/report.json
	$(EQUIV_CASE) $(EQUIV_CASE_DIR)/in/$(CLUSTER)_gp.v
	cd $(EQUIV_CASE_DIR) && $(EQUIV) job.yaml > equiv.out 2>&1; status=$$?; \
		tail -1 $(EQUIV_CASE_DIR)/equiv.out; test $$status -eq 1
