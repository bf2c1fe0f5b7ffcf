# Arzamas-ESNO build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
include tools/tools.mk

ROOT := $(CURDIR)
BUILD ?= build/esno
BUILD_DIR := $(abspath $(BUILD))
STAMPS := $(BUILD_DIR)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES ?= rtl/esno_pkg.sv $(filter-out rtl/esno_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/esno_func.sdc
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
LANES ?= 4
export LANES

# Layout flow
ORFS_WORK := $(BUILD_DIR)/orfs
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/esno/base
ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) BUILD_DIR=$(BUILD_DIR) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOOR_INPUTS := flow/config.mk tools/tools.mk $(FUNC_SDC) flow/outline.tcl flow/scan_swap.tcl \
	flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl
PLACE_INPUTS := flow/config.mk flow/scan_stitch.tcl

.PHONY: all synth floorplan place timing gate early check-floorplan ci clean FORCE
all: place

# SRAM views for the flow
# The SRAM's Liberty gives its output load limit in farads inside a library counted in picofarads,
# which reads as no load at all. The copy states the 64 fF at which its delay tables end.
SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD_DIR)/lib/$(SRAM)_$(corner).lib)
$(BUILD_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $< > $@.tmp
	grep -q 'max_capacitance : "0.064"' $@.tmp
	mv $@.tmp $@

# Content stamps
# A stage reruns only when the hash of its inputs changes, whatever their dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(STAMPS)/synth.hash: $(SRAM_LIBS) FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIBS),$(SYNTH_COMMAND) $(RTL_FILES) LANES=$(LANES))

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.hash
	@echo "Synthesis: $(words $(RTL_FILES)) files"
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB=$(word 1,$(SRAM_LIBS)) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" FUNC_SDC=$(FUNC_SDC) \
		SYNTH_NETLIST=$@.tmp $(SYNTH_COMMAND) > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	awk '/^=== .* ===$$/ { unit = $$2 } unit != "" && / cells$$/ { printf "%-22s %8d %14.1f\n", unit, $$1, $$2; unit = "" }' \
		$(BUILD_DIR)/synth.log > $(BUILD_DIR)/synth_cells.txt
	mv $@.tmp $@
	@grep -E "Chip area for top module|FLOW-04" $(BUILD_DIR)/synth.log || true

synth: $(BUILD_DIR)/synth.v

# Floorplan, SRAMs, scan swap and power grid
$(STAMPS)/floorplan.hash: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(BUILD_DIR)/synth.v $(FLOOR_INPUTS) $(SRAM_LIBS),$(THREADS) LANES=$(LANES))

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.hash
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp $(BUILD_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(BUILD_DIR)/floorplan.def: $(BUILD_DIR)/floorplan.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(DEF_COMMAND) > $(BUILD_DIR)/floorplan_def.log 2>&1

floorplan: $(BUILD_DIR)/floorplan.def

# Placement and scan stitching
$(STAMPS)/place.hash: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/floorplan.odb $(PLACE_INPUTS),$(THREADS))

$(BUILD_DIR)/placed.odb: $(STAMPS)/place.hash
	rm -f $(RESULTS)/[3-6]_*
	cp $(BUILD_DIR)/floorplan.odb $(RESULTS)/2_floorplan.odb
	$(ORFS) -o $(RESULTS)/2_floorplan.odb -o $(RESULTS)/2_floorplan.sdc place
	cp $(RESULTS)/3_place.odb $@

$(BUILD_DIR)/placed.def: $(BUILD_DIR)/placed.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(DEF_COMMAND) > $(BUILD_DIR)/placed_def.log 2>&1

place: $(BUILD_DIR)/placed.def $(BUILD_DIR)/placed_timing.rpt

# Placed timing at the slow corner
$(BUILD_DIR)/placed_timing.rpt: $(BUILD_DIR)/placed.odb $(FUNC_SDC) flow/report_timing.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB=$(word 1,$(SRAM_LIBS)) LAYOUT_DB=$< FUNC_SDC=$(FUNC_SDC) $(TIMING_COMMAND) > $@.tmp 2>&1
	mv $@.tmp $@
	@grep -E "^(wns|tns|worst)" $@

timing: $(BUILD_DIR)/placed_timing.rpt

# Sign-off checks
SIGNOFF_CONFIG := signoff/esno.toml
SIGNOFF_OUT := $(abspath build/signoff)

gate:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/esno-gate

early: $(BUILD_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/esno-early

# Floorplan and scan targets
check-floorplan: $(BUILD_DIR)/floorplan.def $(BUILD_DIR)/placed.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan.def --placed $(BUILD_DIR)/placed.def \
		--config flow/config.mk --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef

# Continuous integration
# Every step runs, so that one failure does not hide another, and the last line counts them.
CI_STEPS := gate place early check-floorplan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "CI step $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI step $$step passed"; \
		else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR)
