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

.PHONY: eco-synth eco-synth-patched
eco-synth: $(ECO_BUILD_DIR)/synth.v

# Synthesis of the change as a patch on the base release's synthesis
# The base release's synthesis with the fan-in cone of every point that the change can alter (each
# register or macro input and output whose cone reads a register named below) copied from the
# resynthesis above; every other gate is
# the base release's. This is the sign-off's files.synth: its proof against the final netlist then meets
# the base release's structure wherever the change did not reach, as the base release's own proof did.
# make eco-equivalence proves it equal to the patched RTL.
ECO_PATCH_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Registers that the change's new terms read: the enables that gate the valid flags' update, the
# flags themselves, a block's restored flag that gates the bank matches, and the slots' flags that
# gate the save-buffer hits
ECO_PATCH_SOURCES := 'u_input\.enabled\[' 'u_input\.context_valid\[' 'u_input\.blk_context_valid$$' 'u_context\.slot_context_valid\['

$(ECO_BUILD_DIR)/synth_patched.v: $(BUILD_DIR)/synth.v $(ECO_BUILD_DIR)/synth.v scripts/eco_synth_patch.py scripts/eco_cones.py
	python3 scripts/eco_synth_patch.py --base-netlist $(BUILD_DIR)/synth.v --eco-netlist $(ECO_BUILD_DIR)/synth.v \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef --liberty $(ECO_PATCH_LIBERTY) \
		$(addprefix --source ,$(ECO_PATCH_SOURCES)) --output $@.tmp --report $(ECO_BUILD_DIR)/synth_patch.txt
	head -n 9 $(ECO_BUILD_DIR)/synth_patch.txt
	mv $@.tmp $@

eco-synth-patched: $(ECO_BUILD_DIR)/synth_patched.v

include tools/eco_netlist.mk
