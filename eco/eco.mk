# Functional ECO on the routed database of the current release
# The sources stay as they are. The patches in eco/ apply, in the order of their names,
# to a copy of rtl/, model/, tb/, tests/, scripts/ and design.json under $(ECO_SRC), and every ECO
# step reads that copy.
ECO_BUILD ?= build/eco
ECO_BUILD_DIR := $(abspath $(ECO_BUILD))
ECO_SRC := $(ECO_BUILD_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests scripts doc design.json
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-src

$(ECO_BUILD_DIR)/stamps/src.hash: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(ECO_COPIED_FILES) $(ECO_PATCHES) eco/eco.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the ECO sources changed"; fi

$(ECO_SRC)/.applied: $(ECO_BUILD_DIR)/stamps/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch_file in $(ECO_PATCHES); do \
		echo "Applying $$patch_file"; \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep .
	touch $@

eco-src: $(ECO_SRC)/.applied

# Function, netlist and layout sides
include eco/function.mk
include eco/netlist.mk
include eco/layout.mk

# Chain lengths of the base release's stitching, which a metal-only change keeps
$(ECO_BUILD_DIR)/scan_chains.log: $(BUILD_DIR)/final.odb
	mkdir -p $(dir $@)
	grep -E '^Scan chain +[0-9]+: +[0-9]+ flops' $(STITCH_LOG) | tail -n 16 > $@
	test $$(wc -l < $@) -eq 16

# Port timing of the ECO's committed views against its flat sign-off
# The loop is view-timing with the ECO's views, committed copies and sign-off folder.
ECO_VIEW_TIMING := $(ECO_BUILD_DIR)/view_timing

.PHONY: eco-view-timing eco-signoff eco-ci-gate eco-equivalence-final eco-scan-check-final

eco-view-timing: $(ECO_VIEWS)/esno_slow_clocks.tcl $(ECO_VIEWS)/esno_fast_clocks.tcl scripts/view_timing.tcl scripts/flat_ports.tcl
	rm -rf $(ECO_VIEW_TIMING)
	mkdir -p $(ECO_VIEW_TIMING)
	@echo "ECO flat port timing on the sign-off's extraction, four runs at once"; \
	for mode in func shift; do \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then cell_lib=$(CELL_LIB_slow); sram_lib=$(word 1,$(SRAM_LIBS)); flat_corner=$(FLAT_CORNER_slow); \
			else cell_lib=$(CELL_LIB_fast); sram_lib=$(word 2,$(SRAM_LIBS)); flat_corner=$(FLAT_CORNER_fast); fi; \
			CELL_LIB=$$cell_lib SRAM_LIB=$$sram_lib LEFS="$(FLAT_LEFS)" LAYOUT_DEF=$(ECO_BUILD_DIR)/final.def \
				FLAT_SPEF=$(SIGNOFF_OUT)/esno_eco/parasitics/$$flat_corner.spef MODE_SDC=constraints/esno_$$mode.sdc \
				FLAT_PORTS=$(ECO_VIEW_TIMING)/flat_$${mode}_$$corner.tsv \
				$(FLAT_PORTS_COMMAND) > $(ECO_VIEW_TIMING)/flat_$${mode}_$$corner.log 2>&1 & \
		done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(ECO_VIEW_TIMING)/flat_*.log; exit 1; fi
	@failed=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then cell_lib=$(CELL_LIB_slow); flat_corner=$(FLAT_CORNER_slow); \
			else cell_lib=$(CELL_LIB_fast); flat_corner=$(FLAT_CORNER_fast); fi; \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner FLAT_CORNER=$$flat_corner VIEW_LIB=$(ECO_COMMITTED_VIEWS)/esno_$$corner.lib \
				CELL_LIB=$$cell_lib CLOCK_ARRIVAL=$(ECO_VIEWS)/esno_$${corner}_clocks.tcl MODE_SDC=constraints/esno_$$mode.sdc \
				SIGNOFF_TIMING=$(SIGNOFF_OUT)/esno_eco/timing VIEW_TOLERANCE_NS=$(VIEW_TOLERANCE_NS) \
				VIEW_WORK=$(ECO_VIEW_TIMING)/$${mode}_$$corner FLAT_PORTS=$(ECO_VIEW_TIMING)/flat_$${mode}_$$corner.tsv \
				$(VIEW_TIMING_COMMAND) > $(ECO_VIEW_TIMING)/$${mode}_$$corner.log 2>&1 || failed=1; \
			grep -E "^View timing|^INFO|^FAIL|^Error" $(ECO_VIEW_TIMING)/$${mode}_$$corner.log | head -20 || true; \
		done; \
	done; \
	cat $(ECO_VIEW_TIMING)/*_*/ports.txt 2>/dev/null | awk 'NR == 1 || $$1 != "mode"' > $(ECO_VIEW_TIMING)/ports.txt; \
	cat $(ECO_VIEW_TIMING)/ports.txt; \
	test $$failed -eq 0

# Whole sign-off of the ECO, then its own checks
# The bench, power and IR checks read the copy's regenerated cases.
ECO_SIGNOFF_CONFIG := signoff/esno_eco.toml

eco-signoff: $(ECO_CASES_STAMP) $(ECO_BUILD_DIR)/synth_patched.v $(ECO_BUILD_DIR)/final.def $(ECO_BUILD_DIR)/final.gds
	$(MAKE) --no-print-directory eco-feed-points eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/esno_eco $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-check-route eco-equivalence-final eco-scan-check-final eco-xcheck \
		eco-view-timing eco-check-pins eco-check-floorplan eco-unit eco-accuracy

# Proofs and scan shift of the ECO's final netlist
eco-equivalence-final: $(ECO_BUILD_DIR)/final.v
	$(MAKE) --no-print-directory eco-equivalence ECO_CHECK_NETLIST=$(ECO_BUILD_DIR)/final.v

eco-scan-check-final: $(ECO_BUILD_DIR)/final.v $(ECO_BUILD_DIR)/scan_chains.log
	$(MAKE) --no-print-directory eco-scan-check ECO_CHECK_NETLIST=$(ECO_BUILD_DIR)/final.v

# Function checks of the patched copy for CI
eco-ci-gate: $(ECO_CASES_STAMP)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/esno_eco-ci

# Steps that CI adds for an ECO, after the base layout
ECO_CI_STEPS := eco-ci-gate eco-unit eco-gds eco-check-route eco-frozen-check eco-views eco-check-pins

# Layout picture of the ECO for the README, from the ECO's final DEF
.PHONY: eco-picture
eco-picture: $(ECO_BUILD_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) LAYOUT_DEF=$< PICTURE=$(abspath doc/layout.png) PICTURE_RESOLUTION=2.5 PICTURE_USED_SPARES=1 \
		openroad -exit -no_init flow/picture.tcl > $(ECO_BUILD_DIR)/picture.log 2>&1 || { tail -20 $(ECO_BUILD_DIR)/picture.log; exit 1; }

# Worst setup and hold paths of the block and through the used spares, on the ECO sign-off's extraction
.PHONY: eco-paths
ECO_PATHS := $(ECO_BUILD_DIR)/paths

eco-paths: $(ECO_BUILD_DIR)/final.def scripts/eco_paths.tcl
	rm -rf $(ECO_PATHS)
	mkdir -p $(ECO_PATHS)
	@for corner in slow fast; do \
		if [ $$corner = slow ]; then cell_lib=$(CELL_LIB_slow); sram_lib=$(word 1,$(SRAM_LIBS)); flat_corner=$(FLAT_CORNER_slow); side=max; \
		else cell_lib=$(CELL_LIB_fast); sram_lib=$(word 2,$(SRAM_LIBS)); flat_corner=$(FLAT_CORNER_fast); side=min; fi; \
		CELL_LIB=$$cell_lib SRAM_LIB=$$sram_lib LEFS="$(FLAT_LEFS)" LAYOUT_DEF=$(ECO_BUILD_DIR)/final.def \
			FLAT_SPEF=$(SIGNOFF_OUT)/esno_eco/parasitics/$$flat_corner.spef MODE_SDC=constraints/esno_func.sdc PATH_SIDE=$$side \
			ECO_SPARES_USED=$(ECO_BUILD_DIR)/spares_used.txt PATHS_OUT=$(ECO_PATHS)/func_$$corner.tsv \
			openroad -exit -no_init scripts/eco_paths.tcl > $(ECO_PATHS)/func_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in slow fast; do grep -h "^ECO paths\|^Error" $(ECO_PATHS)/func_$$corner.log; cat $(ECO_PATHS)/func_$$corner.tsv 2>/dev/null; done; \
	test $$status -eq 0 && test -s $(ECO_PATHS)/func_slow.tsv && test -s $(ECO_PATHS)/func_fast.tsv

# Endpoint slacks of the ECO against the base release, each on its own sign-off's extraction
# Every endpoint whose slack falls by more than 1 ps is traced, and those whose worst path (with its
# clock paths) crosses no net that the change touched are listed and fail the target. A net is touched
# when the change rewired or rerouted it, or when its extracted capacitance changed (coupling to the
# new wires). BASE_SIGNOFF_OUT names the base sign-off's folder.
.PHONY: eco-compare-timing
ECO_COMPARE := $(ECO_BUILD_DIR)/compare_timing
BASE_SIGNOFF_OUT ?= $(SIGNOFF_OUT)

eco-compare-timing: $(ECO_BUILD_DIR)/final.def $(BUILD_DIR)/final.def scripts/endpoint_slacks.tcl scripts/spef_changed_nets.py
	rm -rf $(ECO_COMPARE)
	mkdir -p $(ECO_COMPARE)
	@for corner in slow fast; do \
		if [ $$corner = slow ]; then cell_lib=$(CELL_LIB_slow); sram_lib=$(word 1,$(SRAM_LIBS)); flat_corner=$(FLAT_CORNER_slow); side=max; \
		else cell_lib=$(CELL_LIB_fast); sram_lib=$(word 2,$(SRAM_LIBS)); flat_corner=$(FLAT_CORNER_fast); side=min; fi; \
		CELL_LIB=$$cell_lib SRAM_LIB=$$sram_lib LEFS="$(FLAT_LEFS)" LAYOUT_DEF=$(BUILD_DIR)/final.def PATH_SIDE=$$side \
			FLAT_SPEF=$(BASE_SIGNOFF_OUT)/esno/parasitics/$$flat_corner.spef MODE_SDC=constraints/esno_func.sdc \
			SLACKS_OUT=$(ECO_COMPARE)/base_$$corner.tsv \
			openroad -exit -no_init scripts/endpoint_slacks.tcl > $(ECO_COMPARE)/base_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(ECO_COMPARE)/base_*.log; exit 1; fi
	@for corner in slow fast; do \
		if [ $$corner = slow ]; then flat_corner=$(FLAT_CORNER_slow); else flat_corner=$(FLAT_CORNER_fast); fi; \
		python3 scripts/spef_changed_nets.py --base $(BASE_SIGNOFF_OUT)/esno/parasitics/$$flat_corner.spef \
			--changed $(SIGNOFF_OUT)/esno_eco/parasitics/$$flat_corner.spef --out $(ECO_COMPARE)/changed_$$corner.txt || exit 1; \
		cat $(ECO_BUILD_DIR)/nets_rerouted.txt $(ECO_COMPARE)/changed_$$corner.txt > $(ECO_COMPARE)/touched_$$corner.txt; \
	done
	@for corner in slow fast; do \
		if [ $$corner = slow ]; then cell_lib=$(CELL_LIB_slow); sram_lib=$(word 1,$(SRAM_LIBS)); flat_corner=$(FLAT_CORNER_slow); side=max; \
		else cell_lib=$(CELL_LIB_fast); sram_lib=$(word 2,$(SRAM_LIBS)); flat_corner=$(FLAT_CORNER_fast); side=min; fi; \
		CELL_LIB=$$cell_lib SRAM_LIB=$$sram_lib LEFS="$(FLAT_LEFS)" LAYOUT_DEF=$(ECO_BUILD_DIR)/final.def PATH_SIDE=$$side \
			FLAT_SPEF=$(SIGNOFF_OUT)/esno_eco/parasitics/$$flat_corner.spef MODE_SDC=constraints/esno_func.sdc \
			SLACKS_OUT=$(ECO_COMPARE)/eco_$$corner.tsv BASE_SLACKS=$(ECO_COMPARE)/base_$$corner.tsv \
			TOUCHED_NETS=$(ECO_COMPARE)/touched_$$corner.txt COMPARE_TOLERANCE_NS=0.001 COMPARE_OUT=$(ECO_COMPARE)/worse_$$corner.tsv \
			openroad -exit -no_init scripts/endpoint_slacks.tcl > $(ECO_COMPARE)/eco_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^Endpoint\|^Error" $(ECO_COMPARE)/*.log; \
	test $$status -eq 0
