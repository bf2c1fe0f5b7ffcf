# Scan shift and four-state reset simulations

# Simulator commands
# Gate netlists run with the kit's cell models and their timing blocks off.
RTL_SIMULATOR = $(POPPY) sim
GATE_SIMULATOR = $(POPPY) sim -nospecify

.PHONY: scan-check xcheck

# Shift through every chain of the last layout's netlist
# The stitching report of global placement gives the length that each chain must show.
STITCH_LOG ?= $(ORFS_WORK)/logs/ihp-sg13g2/esno/base/3_3_place_gp.log

scan-check: $(LAST_NETLIST)
	NETLIST=$< STITCH_LOG=$(STITCH_LOG) BUILD=$(BUILD_DIR)/scan LANES=$(LANES) \
		SIMULATOR_COMMAND="$(GATE_SIMULATOR)" tests/scan/run.sh

# Run the RTL and the synthesized netlist from unknown state through both resets
xcheck: $(BUILD_DIR)/synth.v
	RTL_FILES="$(RTL_FILES)" BUILD=$(BUILD_DIR)/xcheck LANES=$(LANES) SIMULATOR_COMMAND="$(RTL_SIMULATOR)" tests/xcheck/run.sh
	NETLIST=$< BUILD=$(BUILD_DIR)/xcheck LANES=$(LANES) SIMULATOR_COMMAND="$(GATE_SIMULATOR)" tests/xcheck/run.sh
