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
SHIFT_SDC := constraints/esno_shift.sdc
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
LANES ?= 2
export LANES

# Layout flow
ORFS_WORK := $(BUILD_DIR)/orfs
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/esno/base
ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) BUILD_DIR=$(BUILD_DIR) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOOR_INPUTS := flow/config.mk tools/tools.mk $(FUNC_SDC) flow/utilization.tcl flow/scan_swap.tcl \
	flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl views/1.2/esno.lef
PLACE_INPUTS := flow/config.mk flow/scan_stitch.tcl flow/global_place_pre.tcl flow/global_place_post.tcl \
	flow/spares.tcl flow/spare_plan.txt

.PHONY: lane-breakdown all synth floorplan place cts route gds final views check-pins views-commit view-timing timing cases gate unit accuracy early signoff feed-points check-floorplan check-route ci clean lockstep reset-domains FORCE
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
	cp $(RESULTS)/3_place.sdc $(BUILD_DIR)/placed.sdc
	cp $(RESULTS)/3_place.odb $@

$(BUILD_DIR)/placed.def: $(BUILD_DIR)/placed.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(DEF_COMMAND) > $(BUILD_DIR)/placed_def.log 2>&1

place: $(BUILD_DIR)/placed.def $(BUILD_DIR)/placed_timing.rpt

# Clock tree, SRAM clock taps and repair
CTS_INPUTS := flow/config.mk flow/cts_prepare.tcl flow/cts.tcl $(FUNC_SDC)

$(STAMPS)/cts.hash: $(BUILD_DIR)/placed.odb FORCE
	$(call stamp,$(BUILD_DIR)/placed.odb $(CTS_INPUTS),$(THREADS))

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.hash
	rm -f $(RESULTS)/[4-6]_*
	cp $(BUILD_DIR)/placed.odb $(RESULTS)/3_place.odb
	cp $(BUILD_DIR)/placed.sdc $(RESULTS)/3_place.sdc
	$(ORFS) -o $(RESULTS)/3_place.odb -o $(RESULTS)/3_place.sdc cts
	cp $(RESULTS)/4_cts.sdc $(BUILD_DIR)/cts.sdc
	cp $(RESULTS)/4_cts.odb $@

cts: $(BUILD_DIR)/cts.odb

# Global and detailed routing with antenna repair and fill cells
ROUTE_INPUTS := flow/config.mk flow/fastroute.tcl flow/global_route_post.tcl flow/decap.tcl flow/route_eco.tcl

$(STAMPS)/route.hash: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/cts.odb $(ROUTE_INPUTS),$(THREADS))

$(BUILD_DIR)/routed.odb: $(STAMPS)/route.hash
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(BUILD_DIR)/cts.odb $(RESULTS)/4_cts.odb
	cp $(BUILD_DIR)/cts.sdc $(RESULTS)/4_cts.sdc
	$(ORFS) -o $(RESULTS)/4_cts.odb -o $(RESULTS)/4_cts.sdc route
	cp $(RESULTS)/5_route.sdc $(BUILD_DIR)/routed.sdc
	cp $(RESULTS)/5_route.odb $@

route: $(BUILD_DIR)/routed.odb

# Final report, DEF and GDS with the SRAM layouts merged
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/routed.odb
	rm -f $(RESULTS)/6_*
	cp $(BUILD_DIR)/routed.odb $(RESULTS)/5_route.odb
	cp $(BUILD_DIR)/routed.sdc $(RESULTS)/5_route.sdc
	$(ORFS) -o $(RESULTS)/5_route.odb -o $(RESULTS)/5_route.sdc finish
	for kind in odb def v spef; do cp $(RESULTS)/6_final.$$kind $(BUILD_DIR)/final.$$kind; done
	cp $(RESULTS)/6_final.gds $@

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.gds

gds final: $(BUILD_DIR)/final.gds

# Hand-off views
# Each corner's timing model is written in a session of its own, so that no other corner's
# clock-to-output leaks into it. Each reads the routed layout's parasitics with the wire capacitance
# of its corner, 12% above nominal at slow and 12% below at fast, as the sign-off's corners take it.
VIEWS := $(BUILD_DIR)/views
CELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_slow := $(word 1,$(SRAM_LIBS))
SRAM_LIB_fast := $(word 2,$(SRAM_LIBS))
CAP_SCALE_slow := 1.12
CAP_SCALE_fast := 0.88

# The parasitics come from OpenROAD's extractor on the final DEF, which agrees with the sign-off's
# extraction; the layout flow's own SPEF read a report-unit path about 0.15 ns faster.
$(VIEWS)/esno.spef: $(BUILD_DIR)/final.def flow/extract.tcl
	mkdir -p $(VIEWS)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) LAYOUT_DEF=$< VIEW_SPEF=$@ \
		openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(VIEWS)/extract.log 2>&1 || { tail -20 $(VIEWS)/extract.log; exit 1; }
	grep "^Extracted" $(VIEWS)/extract.log

$(VIEWS)/esno_%.lib $(VIEWS)/esno_%_clocks.tcl: $(BUILD_DIR)/final.gds $(VIEWS)/esno.spef $(SRAM_LIBS) $(FUNC_SDC) flow/views.tcl
	mkdir -p $(VIEWS)
	CELL_LIB=$(CELL_LIB_$*) SRAM_LIB=$(SRAM_LIB_$*) VIEW_CORNER=$* VIEW_DIR=$(VIEWS) FUNC_SDC=$(FUNC_SDC) \
		LAYOUT_DB=$(BUILD_DIR)/final.odb LAYOUT_SPEF=$(VIEWS)/esno.spef VIEW_CAP_SCALE=$(CAP_SCALE_$*) \
		$(VIEW_COMMAND) > $(VIEWS)/esno_$*.log 2>&1 || { tail -20 $(VIEWS)/esno_$*.log; exit 1; }

$(VIEWS)/esno.lef: $(VIEWS)/esno_slow.lib

$(VIEWS)/esno.v: $(BUILD_DIR)/final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc $(BUILD_DIR)/final.gds flow/write_sdc.tcl
	mkdir -p $(VIEWS)
	CELL_LIB=$(CELL_LIB_slow) SRAM_LIB=$(SRAM_LIB_slow) LAYOUT_DB=$(BUILD_DIR)/final.odb MODE_SDC=$< VIEW_SDC=$@.tmp \
		$(SDC_WRITE_COMMAND) > $(VIEWS)/$*_sdc.log 2>&1 || { tail -20 $(VIEWS)/$*_sdc.log; exit 1; }
	! grep -n "sdc.tcl\|at_mean_arrival" $@.tmp
	mv $@.tmp $@

VIEW_FILES := $(VIEWS)/esno.lef $(VIEWS)/esno_slow.lib $(VIEWS)/esno_fast.lib $(VIEWS)/esno_slow_clocks.tcl \
	$(VIEWS)/esno_fast_clocks.tcl $(VIEWS)/esno.v $(VIEWS)/esno.spef $(VIEWS)/esno_func.sdc $(VIEWS)/esno_shift.sdc
BLOCKED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# Check that the abstract blocks Metal1 to TopMetal1 and leaves TopMetal2 to the chip
views: $(VIEW_FILES)
	test "$$(awk '/^  OBS/ { blocked = 1 } blocked && $$1 == "LAYER" { print $$2 }' $(VIEWS)/esno.lef | xargs)" = "$(BLOCKED_LAYERS)"
	! grep -n "TopMetal2" $(VIEWS)/esno.lef

# Pins of the built abstract against the released one
# Release 1.6 lies on the outline of releases 1.3 to 1.5, so every pin keeps its released name, direction, layers,
# edge, order and shapes, with each pass-through bit at one height on both edges.
RELEASED_LEF ?= views/1.6/esno.lef

check-pins: $(VIEWS)/esno.lef scripts/check_pins.py
	python3 scripts/check_pins.py --reference $(RELEASED_LEF) --built $< --positions

# Copy the LEF and Liberty views into views/ for a commit
# The sign-off compares the committed copies with the ones that make views builds.
COMMITTED_VIEWS ?= views

views-commit: views
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS)/esno.lef $(VIEWS)/esno_slow.lib $(VIEWS)/esno_fast.lib $(COMMITTED_VIEWS)/

# Port timing of the committed Liberty views against the flat sign-off
# Every mode is timed at both corners. A port fails where the view misses its budget, or where the view's
# slack is more than VIEW_TOLERANCE_NS better than the flat run's. The tolerance covers the difference
# between the two extractions, which reached 0.07 ns on the channelizer inputs at the slow corner.
VIEW_TOLERANCE_NS := 0.1
VIEW_TIMING_COMMAND ?= sta -no_splash -exit scripts/view_timing.tcl
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C
VIEW_TIMING := $(BUILD_DIR)/view_timing

FLAT_PORTS_COMMAND ?= openroad -exit -no_init scripts/flat_ports.tcl
FLAT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef

view-timing: $(VIEWS)/esno_slow_clocks.tcl $(VIEWS)/esno_fast_clocks.tcl scripts/view_timing.tcl scripts/flat_ports.tcl
	rm -rf $(VIEW_TIMING)
	mkdir -p $(VIEW_TIMING)
	@echo "Flat port timing on the sign-off's extraction, four runs at once"; \
	for mode in func shift; do \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then cell_lib=$(CELL_LIB_slow); sram_lib=$(word 1,$(SRAM_LIBS)); flat_corner=$(FLAT_CORNER_slow); \
			else cell_lib=$(CELL_LIB_fast); sram_lib=$(word 2,$(SRAM_LIBS)); flat_corner=$(FLAT_CORNER_fast); fi; \
			CELL_LIB=$$cell_lib SRAM_LIB=$$sram_lib LEFS="$(FLAT_LEFS)" LAYOUT_DEF=$(BUILD_DIR)/final.def \
				FLAT_SPEF=$(SIGNOFF_OUT)/esno/parasitics/$$flat_corner.spef MODE_SDC=constraints/esno_$$mode.sdc \
				FLAT_PORTS=$(VIEW_TIMING)/flat_$${mode}_$$corner.tsv \
				$(FLAT_PORTS_COMMAND) > $(VIEW_TIMING)/flat_$${mode}_$$corner.log 2>&1 & \
		done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(VIEW_TIMING)/flat_*.log; exit 1; fi
	@failed=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then cell_lib=$(CELL_LIB_slow); flat_corner=$(FLAT_CORNER_slow); \
			else cell_lib=$(CELL_LIB_fast); flat_corner=$(FLAT_CORNER_fast); fi; \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner FLAT_CORNER=$$flat_corner VIEW_LIB=$(COMMITTED_VIEWS)/esno_$$corner.lib \
				CELL_LIB=$$cell_lib CLOCK_ARRIVAL=$(VIEWS)/esno_$${corner}_clocks.tcl MODE_SDC=constraints/esno_$$mode.sdc \
				SIGNOFF_TIMING=$(SIGNOFF_OUT)/esno/timing VIEW_TOLERANCE_NS=$(VIEW_TOLERANCE_NS) \
				VIEW_WORK=$(VIEW_TIMING)/$${mode}_$$corner FLAT_PORTS=$(VIEW_TIMING)/flat_$${mode}_$$corner.tsv \
				$(VIEW_TIMING_COMMAND) > $(VIEW_TIMING)/$${mode}_$$corner.log 2>&1 || failed=1; \
			grep -E "^View timing|^INFO|^FAIL|^Error" $(VIEW_TIMING)/$${mode}_$$corner.log | head -20 || true; \
		done; \
	done; \
	cat $(VIEW_TIMING)/*_*/ports.txt 2>/dev/null | awk 'NR == 1 || $$1 != "mode"' > $(VIEW_TIMING)/ports.txt; \
	cat $(VIEW_TIMING)/ports.txt; \
	test $$failed -eq 0

# Routed design against the CI rules
# Constraints of every mode, endpoints, SRAMs, supplies, wiring, router markers and slack, with
# negative slack allowed only where signoff/pending lists it.
check-route: $(BUILD_DIR)/routed.odb flow/check_route.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_SLOW_LIB=$(word 1,$(SRAM_LIBS)) SRAM_FAST_LIB=$(word 2,$(SRAM_LIBS)) \
		LAYOUT_DB=$< MODE_SDCS="$(FUNC_SDC) $(SHIFT_SDC)" ROUTE_DRC_REPORT=$(ORFS_WORK)/reports/ihp-sg13g2/esno/base/5_route_drc.rpt \
		ROUTE_SPEF=$(BUILD_DIR)/routed.spef PENDING=signoff/pending DESIGN_NAME=esno \
		$(ROUTE_CHECK_COMMAND) 2>&1 | tee $(BUILD_DIR)/check_route.log

# Placed timing at the slow corner
$(BUILD_DIR)/placed_timing.rpt: $(BUILD_DIR)/placed.odb $(FUNC_SDC) flow/report_timing.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB=$(word 1,$(SRAM_LIBS)) LAYOUT_DB=$< FUNC_SDC=$(FUNC_SDC) $(TIMING_COMMAND) > $@.tmp 2>&1
	mv $@.tmp $@
	@grep -E "^(wns|tns|worst)" $@

timing: $(BUILD_DIR)/placed_timing.rpt

# Sign-off checks
SIGNOFF_CONFIG := signoff/esno.toml
SIGNOFF_OUT := $(abspath build/signoff)

# Test cases of the bench
# The bench reads the case files in tests/cases, which the sign-off's lock holds. make cases generates them
# again from the model into build/cases and fails where any file that it generates differs from its copy in
# tests/cases or has no copy there.
CASES_DIR := build/cases

cases:
	rm -rf $(CASES_DIR)
	mkdir -p $(CASES_DIR)
	python3 model/gen_cases.py --seed 1 --lanes 2 --out $(CASES_DIR)
	@test -n "$$(ls $(CASES_DIR))" || { echo "cases: FAIL, the model generated no file"; exit 1; }
	@changed=$$(for file in $(CASES_DIR)/*; do cmp -s $$file tests/cases/$${file##*/} || echo $${file##*/}; done | xargs); \
	test -z "$$changed" || { echo "cases: FAIL, generated files that differ from tests/cases: $$changed"; exit 1; }; \
	echo "cases: $$(ls $(CASES_DIR) | wc -l) generated files equal tests/cases"

gate: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/esno-gate

early: $(BUILD_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/esno-early

# Whole sign-off from the files that signoff/esno.toml names
# The feed points of the IR-drop run must be those of the DEF, and the project's own checks run too.
feed-points: $(BUILD_DIR)/final.def scripts/feed_points.py
	python3 scripts/feed_points.py --def $< --config $(SIGNOFF_CONFIG) --check

signoff: $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds
	$(MAKE) --no-print-directory cases feed-points views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/esno $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory check-route check-floorplan check-pins equivalence scan-check xcheck view-timing accuracy formal reset-domains

# Unit testbenches of the stages, the queues, the estimator and the report unit
UNIT_TESTS := carrier config_queue estimator lane_context moment report reset_sync timing

unit:
	@for test in $(UNIT_TESTS); do \
		echo "Unit test $$test"; \
		sh tests/unit/$${test}_run.sh || { echo "Unit test $$test failed"; exit 1; }; \
	done

# Reset domains of every register in the RTL
# A register may take data from one that a reset clears at once only if that reset clears it too,
# or through the listed first stages of the reset and Gray pointer synchronizers.
RESET_DOMAINS := --domain clk_smp=rst_smp_n --domain clk_hk=rst_hk_n --constant scan_mode=0 --constant scan_en=0 \
	--synchronizer 'u_*_reset.u_sync.meta' --synchronizer 'g_lane[*].u_lane_reset.u_sync.meta' \
	--synchronizer 'u_*_reset_in_*.meta' --synchronizer 'u_result_fifo.g_sync[*].u_*.meta'

reset-domains:
	python3 tests/resets/reset_domains.py --design design.json --cells tests/resets/cells.sv \
		--work $(BUILD_DIR)/resets $(RESET_DOMAINS)

# Present RTL against release 1.2, port by port in every cycle
LOCKSTEP_SEEDS ?= 1 2 3 4 5

lockstep:
	SEEDS="$(LOCKSTEP_SEEDS)" sh tests/lockstep/lockstep_run.sh

# Lane size by unit and flops by purpose
# Each unit is built alone here, so the total differs a little from the lane in the block's netlist.
LANE_UNITS := lane_input context_ctrl config_queue timing_stage farrow_interpolator \
	gardner_detector carrier_stage derotator cordic_vectoring ring_detector moment_stage record_queue sram_256x64
LANE_BREAKDOWN := $(BUILD_DIR)/breakdown/lanes_$(LANES)

$(LANE_BREAKDOWN)/lane.v: $(RTL_FILES) tools/lane_breakdown.tcl $(SRAM_LIBS)
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB=$(word 1,$(SRAM_LIBS)) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
		BREAKDOWN_UNITS="$(LANE_UNITS)" SYNTH_NETLIST=$@.tmp $(LANE_SYNTH_COMMAND) > $(dir $@)lane.log 2>&1 || { tail -20 $(dir $@)lane.log; exit 1; }
	mv $@.tmp $@

lane-breakdown: $(LANE_BREAKDOWN)/lane.v
	python3 scripts/lane_breakdown.py $(dir $<)lane.log $< | tee $(dir $<)breakdown.txt

# Estimator accuracy against the operating range, from the reference model
# The committed page must equal the model's, and a miss passes only where signoff/pending lists it.
accuracy:
	python3 model/accuracy.py --check --jobs $(THREADS)

# Floorplan and scan targets
check-floorplan: $(BUILD_DIR)/floorplan.def $(BUILD_DIR)/placed.def scripts/check_floorplan.py flow/spare_plan.txt
	python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan.def --placed $(BUILD_DIR)/placed.def \
		--config flow/config.mk --config flow/unit_areas.mk --spares flow/spare_plan.txt --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef

# Continuous integration
# Every step runs, so that one failure does not hide another, and the last line counts them.
CI_STEPS = gate unit accuracy formal reset-domains place early check-floorplan route check-route feed-points equivalence scan-check xcheck views \
	check-pins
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

# Equivalence, scan shift and four-state checks
# They come last, because their rules name the build folders and files set above.
include tools/equivalence.mk tools/sim_checks.mk

# Formal check of the result FIFO pointers
include tests/formal/formal.mk

# Layout picture for the README, from the final DEF
doc/layout.png: $(BUILD_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_RESOLUTION=2.5 \
		openroad -exit -no_init flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }

picture: doc/layout.png
