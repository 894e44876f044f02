# Tool commands for the build, with their thread counts pinned (results repeat exactly only at one count)

THREADS ?= 8

# Synthesis: $(SYNTH) OUT_DIR THREADS WINDOW_DEPTH SDC RTL_FILES..
SYNTH := gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Place and route shell, with OpenROAD's command line
PNR_EXE := $(shell command -v laypnr)
PNR := $(PNR_EXE) -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Simulator
SIM := poppy sim --threads $(THREADS)
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Equivalence of a placed DEF with the RTL: $(EQUIV) OUT_DIR DEF STAGES WINDOW_DEPTH RTL_FILES..
EQUIV := bash tools/equiv.sh $(THREADS)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Simulator with the top named first: $(SIM_TOP) TOP FILES..; $(SIM_GATES) runs a netlist with cell timing off
SIM_TOP := $(SIM) --top
SIM_GATES := $(SIM) -nospecify --top
