# Netlist side of the ECO

# Resynthesis of the patched copy
# The script, constraints, libraries and settings are the base release's, and the files keep its order with
# the package first, so that only the patch separates the two netlists.
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

$(ECO_BUILD_DIR)/stamps/synth.hash: $(ECO_SRC)/.applied $(SRAM_LIBS) FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIBS),$(SYNTH_COMMAND) $(ECO_RTL_FILES) LANES=$(LANES))

$(ECO_BUILD_DIR)/synth.v: $(ECO_BUILD_DIR)/stamps/synth.hash
	test "$$(ls $(ECO_SRC)/rtl/*.sv | sort | xargs)" = "$$(printf '%s\n' $(ECO_RTL_FILES) | sort | xargs)" \
		|| { echo "ECO synthesis: the patched copy holds other RTL files than the base release"; exit 1; }
	@echo "ECO synthesis: $(words $(ECO_RTL_FILES)) files"
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB=$(word 1,$(SRAM_LIBS)) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL_FILES)" FUNC_SDC=$(FUNC_SDC) \
		SYNTH_NETLIST=$@.tmp $(SYNTH_COMMAND) > $(ECO_BUILD_DIR)/synth.log 2>&1 || { tail -20 $(ECO_BUILD_DIR)/synth.log; exit 1; }
	awk '/^=== .* ===$$/ { unit = $$2 } unit != "" && / cells$$/ { printf "%-22s %8d %14.1f\n", unit, $$1, $$2; unit = "" }' \
		$(ECO_BUILD_DIR)/synth.log > $(ECO_BUILD_DIR)/synth_cells.txt
	mv $@.tmp $@
	@grep -E "Chip area for top module|FLOW-04" $(ECO_BUILD_DIR)/synth.log || true

.PHONY: eco-synth
eco-synth: $(ECO_BUILD_DIR)/synth.v

include tools/eco_netlist.mk
