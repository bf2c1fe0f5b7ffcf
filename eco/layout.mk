# ECO layout: the session on the routed database of the current release
# The session reads the base release's final database, applies the netlist edits, places the new cells,
# reroutes the touched nets, repairs their antennas and fills the rows. The flow's final stage then
# writes the DEF, netlist, SPEF and GDS in a work folder of its own.
include tools/eco_layout.mk

ECO_STAMPS := $(ECO_BUILD_DIR)/stamps
ECO_START_DB := $(BUILD_DIR)/final.odb
ECO_EDITS ?= $(ECO_BUILD_DIR)/edits.tcl
ECO_EDIT_SCRIPT ?= flow/eco_edit.tcl
ECO_ORFS_WORK := $(ECO_BUILD_DIR)/orfs
ECO_VARIANT := eco
ECO_RESULTS := $(ECO_ORFS_WORK)/results/ihp-sg13g2/esno/$(ECO_VARIANT)
ECO_REPORTS := $(ECO_ORFS_WORK)/reports/ihp-sg13g2/esno/$(ECO_VARIANT)
ECO_ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ECO_ORFS_WORK) BUILD_DIR=$(BUILD_DIR) FLOW_VARIANT=$(ECO_VARIANT)

# Repair margins
# Slew, load and hold margins are the flow's. The new logic keeps 0.4 ns of setup slack on placement
# estimates, because the first ECO run read a new path 0.22 ns worse at sign-off than on the session's
# own extraction. The rerouted nets keep their antenna ratios 20% under the limit.
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
ECO_REPAIR_MARGINS := SLEW_MARGIN=$(call flow_setting,SLEW_MARGIN) CAP_MARGIN=$(call flow_setting,CAP_MARGIN) \
	HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) ECO_SETUP_MARGIN=0.4
ECO_ANTENNA_MARGIN := 20

# Fanout limit of the functional constraints, which binds tie cells and clock leaves too
ECO_MAX_FANOUT := $(shell sed -n 's/^set_max_fanout \([0-9]*\) .*/\1/p' $(FUNC_SDC))
ECO_LAYOUT_INPUTS := flow/eco.tcl flow/config.mk flow/fastroute.tcl $(FUNC_SDC) eco/layout.mk tools/eco_layout.mk

.PHONY: eco-layout eco-gds eco-views eco-views-commit eco-check-route eco-feed-points eco-frozen eco-frozen-check

# ECO session
$(ECO_STAMPS)/layout.hash: $(ECO_START_DB) $(ECO_EDITS) $(ECO_EDIT_SCRIPT) $(SRAM_LIBS) FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,$(ECO_START_DB) $(ECO_EDITS) $(ECO_EDIT_SCRIPT) $(ECO_LAYOUT_INPUTS) $(SRAM_LIBS),$(THREADS) $(ECO_REPAIR_MARGINS) $(ECO_ANTENNA_MARGIN))

$(ECO_BUILD_DIR)/routed.odb: $(ECO_STAMPS)/layout.hash
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_SLOW_LIB=$(word 1,$(SRAM_LIBS)) SRAM_FAST_LIB=$(word 2,$(SRAM_LIBS)) \
		START_DB=$(ECO_START_DB) FUNC_SDC=$(FUNC_SDC) SCAN_CONTROLS_FREE=1 \
		FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		ECO_EDIT_SCRIPT=$(ECO_EDIT_SCRIPT) ECO_EDITS=$(ECO_EDITS) \
		ROUTE_DRC_REPORT=$(ECO_REPORTS)/5_route_drc.rpt ECO_REPORTS=$(ECO_REPORTS) \
		$(ECO_REPAIR_MARGINS) MAX_FANOUT=$(ECO_MAX_FANOUT) DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) \
		FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
		ECO_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
		$(ECO_LAYOUT_COMMAND) > $(ECO_BUILD_DIR)/eco_layout.log 2>&1 || { tail -30 $(ECO_BUILD_DIR)/eco_layout.log; exit 1; }
	@grep -E "^ECO [ 0-9]+ s:|^ECO timing" $(ECO_BUILD_DIR)/eco_layout.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_BUILD_DIR)/routed.sdc
	for list in cells_added cells_removed nets_rerouted; do cp $(ECO_REPORTS)/$$list.txt $(ECO_BUILD_DIR)/$$list.txt; done
	cp $(ECO_RESULTS)/6_1_fill.odb $@

eco-layout: $(ECO_BUILD_DIR)/routed.odb

# Final report, DEF, netlist, SPEF and GDS of the ECO layout
$(ECO_BUILD_DIR)/final.gds: $(ECO_BUILD_DIR)/routed.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	cp $(ECO_BUILD_DIR)/routed.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_BUILD_DIR)/routed.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds
	for kind in odb def v spef; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_BUILD_DIR)/final.$$kind; done
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_BUILD_DIR)/final.def $(ECO_BUILD_DIR)/final.odb $(ECO_BUILD_DIR)/final.v $(ECO_BUILD_DIR)/final.spef: $(ECO_BUILD_DIR)/final.gds

eco-gds: $(ECO_BUILD_DIR)/final.gds

# Hand-off views of the ECO
# They follow the base release's rules: one run a corner for the timing model, parasitics from
# OpenROAD's extraction of the final DEF scaled to the corner's wire capacitance, and each mode's
# constraints written back against the final layout.
ECO_VIEWS := $(ECO_BUILD_DIR)/views

$(ECO_VIEWS)/esno.spef: $(ECO_BUILD_DIR)/final.def flow/extract.tcl
	mkdir -p $(ECO_VIEWS)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) LAYOUT_DEF=$< VIEW_SPEF=$@ \
		openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(ECO_VIEWS)/extract.log 2>&1 || { tail -20 $(ECO_VIEWS)/extract.log; exit 1; }
	grep "^Extracted" $(ECO_VIEWS)/extract.log

$(ECO_VIEWS)/esno_%.lib $(ECO_VIEWS)/esno_%_clocks.tcl: $(ECO_BUILD_DIR)/final.gds $(ECO_VIEWS)/esno.spef $(SRAM_LIBS) $(FUNC_SDC) flow/views.tcl
	mkdir -p $(ECO_VIEWS)
	CELL_LIB=$(CELL_LIB_$*) SRAM_LIB=$(SRAM_LIB_$*) VIEW_CORNER=$* VIEW_DIR=$(ECO_VIEWS) FUNC_SDC=$(FUNC_SDC) \
		LAYOUT_DB=$(ECO_BUILD_DIR)/final.odb LAYOUT_SPEF=$(ECO_VIEWS)/esno.spef VIEW_CAP_SCALE=$(CAP_SCALE_$*) \
		$(VIEW_COMMAND) > $(ECO_VIEWS)/esno_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/esno_$*.log; exit 1; }

$(ECO_VIEWS)/esno.lef: $(ECO_VIEWS)/esno_slow.lib

$(ECO_VIEWS)/esno.v: $(ECO_BUILD_DIR)/final.v
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/%.sdc: constraints/%.sdc $(ECO_BUILD_DIR)/final.gds flow/write_sdc.tcl
	mkdir -p $(ECO_VIEWS)
	CELL_LIB=$(CELL_LIB_slow) SRAM_LIB=$(SRAM_LIB_slow) LAYOUT_DB=$(ECO_BUILD_DIR)/final.odb MODE_SDC=$< VIEW_SDC=$@.tmp \
		$(SDC_WRITE_COMMAND) > $(ECO_VIEWS)/$*_sdc.log 2>&1 || { tail -20 $(ECO_VIEWS)/$*_sdc.log; exit 1; }
	! grep -n "sdc.tcl\|at_mean_arrival" $@.tmp
	mv $@.tmp $@

ECO_VIEW_FILES := $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(VIEW_FILES))

# Check that the abstract blocks Metal1 to TopMetal1 and leaves TopMetal2 to the chip
eco-views: $(ECO_VIEW_FILES)
	test "$$(awk '/^  OBS/ { blocked = 1 } blocked && $$1 == "LAYER" { print $$2 }' $(ECO_VIEWS)/esno.lef | xargs)" = "$(BLOCKED_LAYERS)"
	! grep -n "TopMetal2" $(ECO_VIEWS)/esno.lef

# Copy the LEF and Liberty views into views/eco for a commit
ECO_COMMITTED_VIEWS ?= views/eco

eco-views-commit: eco-views
	mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(ECO_VIEWS)/esno.lef $(ECO_VIEWS)/esno_slow.lib $(ECO_VIEWS)/esno_fast.lib $(ECO_COMMITTED_VIEWS)/

# Routed ECO design against the CI rules
# The base release's route check runs on the ECO database, with negative slack allowed only where
# signoff/pending lists it under the ECO's own name.
eco-check-route: $(ECO_BUILD_DIR)/routed.odb flow/check_route.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_SLOW_LIB=$(word 1,$(SRAM_LIBS)) SRAM_FAST_LIB=$(word 2,$(SRAM_LIBS)) \
		LAYOUT_DB=$< MODE_SDCS="$(FUNC_SDC) $(SHIFT_SDC)" ROUTE_DRC_REPORT=$(ECO_REPORTS)/5_route_drc.rpt \
		ROUTE_SPEF=$(ECO_BUILD_DIR)/routed.spef PENDING=signoff/pending DESIGN_NAME=esno_eco \
		$(ROUTE_CHECK_COMMAND) 2>&1 | tee $(ECO_BUILD_DIR)/check_route.log

# Feed points of the ECO's IR-drop run against its DEF
# The ECO changes no strap, so the list must equal the base release's.
eco-feed-points: $(ECO_BUILD_DIR)/final.def scripts/feed_points.py
	python3 scripts/feed_points.py --def $< --config signoff/esno_eco.toml --check

# Exceptions of the frozen check from the cells that the session added and removed
ECO_FROZEN_ARGS = --added $(ECO_BUILD_DIR)/cells_added.txt --removed $(ECO_BUILD_DIR)/cells_removed.txt \
	--registers eco/registers.txt --config signoff/esno_eco.toml

eco-frozen: $(ECO_BUILD_DIR)/routed.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --write

eco-frozen-check: $(ECO_BUILD_DIR)/routed.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --check
