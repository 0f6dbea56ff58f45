# synthesis, placement and routing, simulation, equivalence
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

TOOL_THREADS ?= 8

# synthesis
# The script reads its inputs from the environment that the stage rule exports.
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl

# the make flow runs every step in the placer
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# scripts of the layout run standalone in the placer
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)
