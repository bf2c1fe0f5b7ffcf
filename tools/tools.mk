# Tool commands
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 8

# Simulator of the unit testbenches, with Verilator's options
export UNIT_VERILATE = $(POPPY) verilate

# Layout tool of the flow
export OPENROAD_EXE = $(LAYPNR)

# Synthesis, from the project's root
SYNTH_COMMAND = $(GATESYN) tools/synth.tcl

# Synthesis of one lane with its units kept apart, for the count by unit
LANE_SYNTH_COMMAND = $(GATESYN) tools/lane_breakdown.tcl

# A layout session that reads a saved database and writes its DEF
DEF_WRITER = tools/write_def.tcl
DEF_COMMAND = $(LAYPNR) -exit -no_init $(DEF_WRITER)

# Timing of a saved database
TIMING_COMMAND = $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_timing.tcl

# Timing model and abstract of one corner
VIEW_COMMAND = $(LAYPNR) -exit -no_init -threads $(THREADS) flow/views.tcl

# Constraints of one mode written back against the final layout
SDC_WRITE_COMMAND = $(LAYPNR) -exit -no_init flow/write_sdc.tcl

# Check of a routed database
ROUTE_CHECK_COMMAND = $(LAYPNR) -exit -no_init -threads $(THREADS) flow/check_route.tcl
