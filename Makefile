SIGNOFF = signoff
SIGNOFF_RUNS = build/signoff

# CONFIGURATIONS
# Release 1.0 is built by default. CONFIGURATION=b8 builds the eight-bank derivative
# instead, with its own file list, cell names and build folder; the -b8 targets below
# call the same rules that way.
CONFIGURATION ?= release
include mk/config_$(CONFIGURATION).mk

include tools/tools.mk
include flow/flow.mk
include flow/pool.mk
include tools/equiv.mk
include mk/checks.mk
include mk/signoff_scripts.mk

.PHONY: help
help:
	@echo "make ci          what CI runs on every landing"
	@echo "make bench       the testbench on the RTL, through sign-off's bench check"
	@echo "make model       the protocol models (needs rumur)"
	@echo "make early       sign-off's early checks on both levels"
	@echo "make signoff     every level from a clean checkout to GDS, and its sign-off"
	@echo "make bench-b8    the eight-bank derivative's testbench, through sign-off's bench check"
	@echo "make signoff-b8  the eight-bank derivative from a clean checkout to GDS, and its sign-off"

# TESTBENCH
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/$(POOL).toml --only lock,design,bench --out $(BUILD_DIR)/signoff/$(POOL).bench

# PROTOCOL MODELS
.PHONY: model
model:
	$(MAKE) -C protocol

# EARLY CHECKS
.PHONY: early early-cluster early-pool
early: early-cluster early-pool

early-cluster: $(CLUSTER_RESULTS)/placed.def
	$(SIGNOFF) run signoff/$(CLUSTER).toml --early $< --out $(BUILD_DIR)/signoff/$(CLUSTER).early

early-pool: $(SYNTH_DIR)/$(POOL)/$(POOL).v
	$(SIGNOFF) run signoff/$(POOL).toml --early $< --out $(BUILD_DIR)/signoff/$(POOL).early

# CI
# What every landing runs: the testbench, its coverage (since the RTL freeze) and its
# mutants through sign-off, the partition through placement with its gates, the
# equivalence of its placed netlist with the RTL, sign-off's early checks on both levels
# and the floorplan check. The eight-bank derivative adds its testbench alone, since its
# layout would take CI past its time.
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-bench ci-layout ci-bench-b8
ci: ci-bench ci-layout ci-bench-b8

ci-bench:
	$(SIGNOFF) run signoff/$(POOL).toml --only $(CI_CHECKS) -j 8 --out $(BUILD_DIR)/signoff/$(POOL).ci

ci-bench-b8:
	$(MAKE) CONFIGURATION=b8 bench

ci-layout:
	$(MAKE) cluster-gp
	$(MAKE) gate-cluster-gp
	$(MAKE) equiv-cluster
	$(MAKE) cluster-placed-def
	$(MAKE) early
	$(MAKE) cluster-check-floorplan

# SIGN-OFF
# Every level from the committed files to GDS, then sign-off on the partition, on the top,
# and the project's own scripts. A sign-off run ends with exit 0 when every miss is listed
# in signoff/pending, so each verdict line is kept in the log for the README.
.PHONY: signoff signoff-cluster signoff-pool
signoff: signoff-cluster signoff-pool
	$(MAKE) -k signoff-scripts

# SIGNOFF_FLAGS=--record makes such a run write its figures to runs/signoff.csv, where
# later runs compare theirs.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=

signoff-cluster: cluster-gds cluster-views
	$(SIGNOFF) run signoff/$(CLUSTER).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pool: pool-gds pool-views signoff-cluster
	$(SIGNOFF) run signoff/$(POOL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# EIGHT-BANK DERIVATIVE
# The same rules with the derivative's configuration. make signoff stays the release's.
.PHONY: bench-b8 signoff-b8
bench-b8:
	$(MAKE) CONFIGURATION=b8 bench

signoff-b8:
	$(MAKE) CONFIGURATION=b8 signoff

# HAND-OFF
# The views of both levels, and a read-back of each view by the tool that takes it in. The
# read-back builds nothing.
.PHONY: handoff handoff-check
handoff: cluster-views pool-views

include mk/handoff.mk

handoff-check: handoff-check-cluster handoff-check-pool
