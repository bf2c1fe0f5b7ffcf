# ECO layout: a metal-only change on the routed database of the current release
# Spare cells take the new logic where they stand. Every cell, decap and fill cell keeps its place and
# size, the wires of the nets that lose pins are cut back to the pins they keep, and only the nets that
# take new pins are routed, on Metal4 and below, while every net that reaches Metal5 stays fixed.
include tools/eco_layout.mk

ECO_STAMPS := $(ECO_BUILD_DIR)/stamps
ECO_START_DB := $(BUILD_DIR)/final.odb
ECO_START_DEF := $(BUILD_DIR)/final.def
ECO_WORK := $(ECO_BUILD_DIR)/layout
ECO_TOP_LAYER := Metal4
ECO_HELD_LAYERS := Via4 Metal5
ECO_ORFS_WORK := $(ECO_BUILD_DIR)/orfs
ECO_VARIANT := eco
ECO_RESULTS := $(ECO_ORFS_WORK)/results/ihp-sg13g2/esno/$(ECO_VARIANT)
ECO_REPORTS := $(ECO_ORFS_WORK)/reports/ihp-sg13g2/esno/$(ECO_VARIANT)
ECO_ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ECO_ORFS_WORK) BUILD_DIR=$(BUILD_DIR) FLOW_VARIANT=$(ECO_VARIANT)
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LAYOUT_INPUTS := flow/eco_spares.tcl flow/eco_route.tcl flow/eco_database.tcl flow/fastroute.tcl eco/layout.mk \
	tools/eco_layout.mk scripts/eco_spare_edits.py scripts/eco_cones.py scripts/eco_prune.py scripts/eco_blockages.py \
	scripts/eco_merge.py

.PHONY: eco-layout eco-gds eco-views eco-views-commit eco-check-route eco-feed-points eco-frozen-check

# Edits for finding 35, from the base release's netlist
$(ECO_STAMPS)/spare_edits.hash: $(BUILD_DIR)/final.v FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,$(BUILD_DIR)/final.v scripts/eco_spare_edits.py scripts/eco_cones.py,$(LANES))

$(ECO_BUILD_DIR)/spare_edits.tcl: $(ECO_STAMPS)/spare_edits.hash
	python3 scripts/eco_spare_edits.py --netlist $(BUILD_DIR)/final.v --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--lef $(PLATFORM_DIR)/lef/$(SRAM).lef --liberty $(ECO_LIBERTY) --lanes $(LANES) --out $@.tmp
	mv $@.tmp $@

# ECO sessions
# The spares are connected on the base database, the cut wires written into its DEF, the new pins
# routed in a session of their own, and the routing merged back into that DEF.
$(ECO_STAMPS)/layout.hash: $(ECO_START_DB) $(ECO_START_DEF) $(ECO_BUILD_DIR)/spare_edits.tcl FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,$(ECO_START_DB) $(ECO_START_DEF) $(ECO_BUILD_DIR)/spare_edits.tcl $(ECO_LAYOUT_INPUTS),$(THREADS) $(ECO_TOP_LAYER))

$(ECO_BUILD_DIR)/routed.odb: $(ECO_STAMPS)/layout.hash
	rm -rf $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS)
	START_DB=$(ECO_START_DB) ECO_EDITS=$(ECO_BUILD_DIR)/spare_edits.tcl ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
		ECO_REPORTS=$(ECO_REPORTS) ECO_DB=$(ECO_WORK)/edited.odb ECO_DEF=$(ECO_WORK)/edited.def THREADS=$(THREADS) \
		FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(ECO_SPARES_COMMAND) > $(ECO_WORK)/spares.log 2>&1 || { tail -20 $(ECO_WORK)/spares.log; exit 1; }
	@grep -E "^ECO" $(ECO_WORK)/spares.log
	python3 scripts/eco_prune.py --base $(ECO_START_DEF) --edited $(ECO_WORK)/edited.def \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --top-layer $(ECO_TOP_LAYER) --out $(ECO_WORK)/pruned.def \
		--report $(ECO_REPORTS)/pruned.txt --added $(ECO_REPORTS)/added_pins.txt
	cut -d' ' -f1 $(ECO_REPORTS)/added_pins.txt | sort -u > $(ECO_REPORTS)/routed_nets.txt
	python3 scripts/eco_blockages.py --def $(ECO_WORK)/pruned.def $(addprefix --lef ,$(ECO_LEFS)) \
		--nets $(ECO_REPORTS)/routed_nets.txt --layers $(ECO_HELD_LAYERS) --routed-clearance 0.3 \
		--out $(ECO_WORK)/blockages.tcl 2>&1 | grep -v "^Warning"
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) ECO_PRUNED_DEF=$(ECO_WORK)/pruned.def ECO_ADDED=$(ECO_REPORTS)/added_pins.txt \
		ECO_BLOCKAGES=$(ECO_WORK)/blockages.tcl ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTED_DEF=$(ECO_WORK)/routed.def \
		ECO_REPORTS=$(ECO_REPORTS) THREADS=$(THREADS) FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 \
		MAX_ROUTING_LAYER=Metal5 $(ECO_ROUTE_COMMAND) > $(ECO_WORK)/route.log 2>&1 || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	@grep -E "^ECO route|Number of violations" $(ECO_WORK)/route.log | tail -4
	python3 scripts/eco_merge.py --layout $(ECO_WORK)/pruned.def --routed $(ECO_WORK)/routed.def \
		--held $(ECO_REPORTS)/held_nets.txt --out $(ECO_WORK)/merged.def --changed $(ECO_REPORTS)/nets_rerouted.txt
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) ECO_MERGED_DEF=$(ECO_WORK)/merged.def ECO_REPORTS=$(ECO_REPORTS) \
		ECO_DB=$(ECO_RESULTS)/6_1_fill.odb $(ECO_DATABASE_COMMAND) > $(ECO_WORK)/database.log 2>&1 \
		|| { tail -20 $(ECO_WORK)/database.log; exit 1; }
	@grep -E "^ECO database|ANT-000" $(ECO_WORK)/database.log
	cp $(BUILD_DIR)/routed.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BUILD_DIR)/routed.sdc $(ECO_BUILD_DIR)/routed.sdc
	for list in spares_used spares_by_unit nets_touched nets_rerouted pruned; do cp $(ECO_REPORTS)/$$list.txt $(ECO_BUILD_DIR)/$$list.txt; done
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
ECO_COMMITTED_VIEWS ?= views/1.5

eco-views-commit: eco-views
	mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(ECO_VIEWS)/esno.lef $(ECO_VIEWS)/esno_slow.lib $(ECO_VIEWS)/esno_fast.lib $(ECO_COMMITTED_VIEWS)/

# Spares that the change used and those left, by unit, on the ECO layout
# The free spares of each unit must still hold one share of the plan's needs.
.PHONY: eco-check-floorplan
eco-check-floorplan: $(BUILD_DIR)/floorplan.def $(ECO_BUILD_DIR)/final.def scripts/check_floorplan.py flow/spare_plan.txt
	python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan.def --placed $(ECO_BUILD_DIR)/final.def \
		--config flow/config.mk --config flow/unit_areas.mk --spares flow/spare_plan.txt --used-spares \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef

# Pins of the ECO's abstract against release 1.4's, shape by shape
ECO_RELEASED_LEF ?= views/1.4/esno.lef

.PHONY: eco-check-pins
eco-check-pins: $(ECO_VIEWS)/esno.lef scripts/check_pins.py
	python3 scripts/check_pins.py --reference $(ECO_RELEASED_LEF) --built $< --positions

# Routed ECO design against the CI rules
# The base release's route check runs on the ECO database, with negative slack allowed only where
# signoff/pending lists it under the ECO's own name.
eco-check-route: $(ECO_BUILD_DIR)/routed.odb flow/check_route.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_SLOW_LIB=$(word 1,$(SRAM_LIBS)) SRAM_FAST_LIB=$(word 2,$(SRAM_LIBS)) \
		LAYOUT_DB=$< MODE_SDCS="$(FUNC_SDC) $(SHIFT_SDC)" ROUTE_DRC_REPORT=$(ECO_REPORTS)/route_drc.rpt \
		ROUTE_SPEF=$(ECO_BUILD_DIR)/routed.spef PENDING=signoff/pending DESIGN_NAME=esno_eco \
		$(ROUTE_CHECK_COMMAND) 2>&1 | tee $(ECO_BUILD_DIR)/check_route.log

# Feed points of the ECO's IR-drop run against its DEF
# The ECO changes no strap, so the list must equal the base release's.
eco-feed-points: $(ECO_BUILD_DIR)/final.def scripts/feed_points.py
	python3 scripts/feed_points.py --def $< --config signoff/esno_eco.toml --check

# Frozen check of the sign-off, alone

eco-frozen-check: $(ECO_BUILD_DIR)/final.def
	signoff run $(ECO_SIGNOFF_CONFIG) --only frozen -j $(THREADS) --out $(SIGNOFF_OUT)/esno_eco-frozen
