NUM_CORES ?= 6
export NUM_CORES

# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# LAYOUT
# The stock flow runs on the router through OPENROAD_EXE, which reads OpenROAD's commands.
LAYOUT_EXE ?= /usr/local/bin/laypnr
OPENROAD_EXE = $(LAYOUT_EXE)
LAYOUT = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

# Settings of the router's own, which a floorplan hook sources once they are named here.
# The database keeps them for the later stages.
LAYOUT_SETTINGS = $(abspath tools/layout_settings.tcl)

# Options of the router's own for the ECO stage on the routed database
ECO_SETTINGS = $(abspath tools/eco_settings.tcl)

# SIMULATION
SIM_EXE ?= poppy
SIM = $(SIM_EXE) sim
SIM_TOP = --top
SIM_NO_TIMING = -nospecify
SIM_LIBRARY = -v
SIM_DEFINE = -D
SIM_VERILATE = $(SIM_EXE) verilate

# EQUIVALENCE
EQUIV_EXE ?= eqcheck
EQUIV = $(EQUIV_EXE) --config
