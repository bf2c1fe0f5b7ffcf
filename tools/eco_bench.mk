# Testbench runs of an ECO in Poppy

.PHONY: eco-bench-sim

# Run every testbench run of eco/design.json on the patched copy's RTL
# The bench reads the regenerated cases of the copy, as CASES_DIR names them.
ECO_BENCH_SIM_DIR = $(ECO_BUILD_DIR)/bench-sim
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(",".join(e.split()) for e in json.load(open("eco/design.json"))["bench"]["plusargs"]))')
ECO_BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("eco/design.json"))["clocks"][0]["period_ns"])')

eco-bench-sim:
	mkdir -p $(ECO_BENCH_SIM_DIR)
	printf '%s\n' $(abspath $(ECO_RTL_FILES)) $(ECO_SRC)/tb/esno_tb.sv $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		"-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
		"-v $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v" \
		"-v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > $(ECO_BENCH_SIM_DIR)/bench.f
	failed=0; \
	for entry in $(ECO_BENCH_RUNS); do \
		run=$${entry//+/}; run=$${run//=/-}; log=$(ECO_BENCH_SIM_DIR)/$${run//,/_}.log; \
		echo "eco-bench-sim: $${entry//,/ }"; \
		if $(RTL_SIMULATOR) -DFUNCTIONAL -DCASES_DIR='"$(ECO_SRC)/tests/cases"' -f $(ECO_BENCH_SIM_DIR)/bench.f \
			--top esno_tb --seed 1 --threads $(THREADS) $${entry//,/ } +period_ns=$(ECO_BENCH_PERIOD_NS) > $$log 2>&1 \
			&& [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			grep -h "packets received, " $$log | tail -n 1; \
		else \
			echo "eco-bench-sim: FAIL, see $$log"; grep -m 3 -e ERROR -e error $$log || true; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "eco-bench-sim: FAIL, $$failed runs"; exit 1; }
	@echo "eco-bench-sim: PASS"
