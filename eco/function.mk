# ECO function: test cases, unit tests, accuracy and the testbench on the patched copy

.PHONY: eco-cases eco-unit eco-accuracy eco-bench-sim eco-gate

# Regenerate the copy's test cases from the patched model
ECO_CASES_STAMP := $(ECO_BUILD_DIR)/stamps/cases

$(ECO_CASES_STAMP): $(ECO_SRC)/.applied
	cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases
	touch $@

eco-cases: $(ECO_CASES_STAMP)

# Unit tests that the patches change, run in the copy
eco-unit: $(ECO_CASES_STAMP)
	cd $(ECO_SRC) && BUILD=$(ECO_BUILD_DIR)/unit/estimator sh tests/unit/estimator_run.sh
	cd $(ECO_SRC) && BUILD_DIR=$(ECO_BUILD_DIR) sh tests/unit/lane_context_run.sh
	cd $(ECO_SRC) && python3 -m unittest tests/model/test_model.py

# Accuracy page of the patched model
# The change touches only a carrier enabled from disabled, so the patched model must give the committed
# page. A row that misses its target passes only where the pending row accuracy names it.
eco-accuracy: $(ECO_SRC)/.applied
	python3 $(ECO_SRC)/model/accuracy.py --check --jobs $(THREADS) --out $(ECO_SRC)/doc/accuracy.rst --pending signoff/pending

# Testbench, coverage and mutants of the patched copy in the sign-off command
eco-gate: $(ECO_CASES_STAMP)
	signoff run signoff/esno_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(SIGNOFF_OUT)/esno_eco-gate

# Every testbench run of eco/design.json on the copy's RTL in the simulator
eco-bench-sim: $(ECO_CASES_STAMP)

include tools/eco_bench.mk
