# Scan shift and four-state reset simulations

# Simulator commands
# Gate netlists run with the kit's cell models and their timing blocks off.
RTL_SIMULATOR = $(POPPY) sim
GATE_SIMULATOR = $(POPPY) sim -nospecify

.PHONY: scan-check xcheck bench-sim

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

# Run every testbench run of design.json on the RTL, with the cases of make cases
# The SRAM takes the kit's functional model, as in the sign-off's bench check, so that
# its timing checks stay quiet at zero delay.
KIT_REF ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
BENCH_SIM_DIR = $(BUILD_DIR)/bench-sim
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(",".join(e.split()) for e in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

bench-sim: cases
	mkdir -p $(BENCH_SIM_DIR)
	printf '%s\n' $(RTL_FILES) tb/esno_tb.sv $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		"-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
		"-v $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v" \
		"-v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > $(BENCH_SIM_DIR)/bench.f
	failed=0; \
	for entry in $(BENCH_RUNS); do \
		run=$${entry//+/}; run=$${run//=/-}; log=$(BENCH_SIM_DIR)/$${run//,/_}.log; \
		echo "bench-sim: $${entry//,/ }"; \
		if $(RTL_SIMULATOR) -DFUNCTIONAL -DCASES_DIR='"$(CASES_DIR)"' -f $(BENCH_SIM_DIR)/bench.f --top esno_tb --seed 1 --threads $(THREADS) \
			$${entry//,/ } +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
			&& [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			grep -h "packets received, " $$log | tail -n 1; \
		else \
			echo "bench-sim: FAIL, see $$log"; grep -m 3 -e ERROR -e error $$log || true; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "bench-sim: FAIL, $$failed runs"; exit 1; }
	@echo "bench-sim: PASS"
