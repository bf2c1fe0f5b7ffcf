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

# Edit file from the cones of the changed and new registers
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# A cone net is matched against the database by its function over random vectors (function), by its
# structure alone (structure) or not at all (none). The matches are listed in matches.txt.
ECO_MATCH ?= function

$(ECO_BUILD_DIR)/stamps/edits.hash: $(ECO_BUILD_DIR)/synth.v FORCE
	$(call stamp,eco/registers.txt scripts/eco_cones.py,--match $(ECO_MATCH))

$(ECO_BUILD_DIR)/edits.tcl: $(ECO_BUILD_DIR)/synth.v $(BUILD_DIR)/final.v $(ECO_BUILD_DIR)/stamps/edits.hash
	python3 scripts/eco_cones.py --eco-netlist $(ECO_BUILD_DIR)/synth.v --base-netlist $(BUILD_DIR)/final.v \
		--registers eco/registers.txt $(addprefix --lef ,$(ECO_LEFS)) --liberty $(ECO_LIBERTY) \
		--match $(ECO_MATCH) --matches $(ECO_BUILD_DIR)/matches.txt --output $@.tmp \
		| tee $(ECO_BUILD_DIR)/edits.log
	mv $@.tmp $@

# Edited netlist of the routed database
# The session's scan chain report gives the chain lengths after the edit, in the stitching log's form.
# Each length must be the base release's stitched length plus the flops that the edit added to that chain
# or took from it.
$(ECO_BUILD_DIR)/edited.v: $(BUILD_DIR)/final.odb $(ECO_BUILD_DIR)/edits.tcl flow/eco_edit.tcl flow/eco_netlist.tcl
	LAYOUT_DB=$(BUILD_DIR)/final.odb ECO_EDITS=$(ECO_BUILD_DIR)/edits.tcl ECO_NETLIST=$@.tmp \
		$(ECO_NETLIST_COMMAND) > $(ECO_BUILD_DIR)/edited.log 2>&1 || { tail -20 $(ECO_BUILD_DIR)/edited.log; exit 1; }
	grep -E '^ECO edit' $(ECO_BUILD_DIR)/edited.log
	grep -E '^Scan chain +[0-9]+: +[0-9]+ flops' $(ECO_BUILD_DIR)/edited.log > $(ECO_BUILD_DIR)/scan_chains.log
	grep -E '^Scan chain +[0-9]+: +[0-9]+ flops' $(STITCH_LOG) | tail -n 16 | cat - $(ECO_BUILD_DIR)/scan_chains.log \
		| awk '{ chain = $$3 + 0; change = ($$NF ~ /^\([+-][0-9]+\)$$/) ? substr($$NF, 2) + 0 : 0 } \
			NR <= 16 { before[chain] = $$4; next } \
			{ seen++; if (before[chain] + change != $$4) { print "ECO scan chain " chain ": " $$4 " flops, the base release stitched " before[chain] " and the edit changed " change; bad = 1 } } \
			END { if (seen != 16 || bad) exit 1 }'
	mv $@.tmp $@

.PHONY: eco-edits eco-netlist
eco-edits: $(ECO_BUILD_DIR)/edits.tcl
eco-netlist: $(ECO_BUILD_DIR)/edited.v

include tools/eco_netlist.mk
