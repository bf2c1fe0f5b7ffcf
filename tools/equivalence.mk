# Equivalence of the flow's netlists with the RTL

# The last layout of the flow and its netlist
# The routed database is proven when it exists, else the placed one.
LAST_LAYOUT_DB ?= $(firstword $(wildcard $(BUILD_DIR)/routed.odb) $(BUILD_DIR)/placed.odb)
LAST_NETLIST := $(LAST_LAYOUT_DB:.odb=.v)

$(LAST_NETLIST): $(LAST_LAYOUT_DB) tools/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST=$@.tmp $(LAYPNR) -exit -no_init tools/write_netlist.tcl > $(basename $@)_netlist.log 2>&1 \
		|| { tail -20 $(basename $@)_netlist.log; exit 1; }
	mv $@.tmp $@

# Work folder and libraries
# eqcheck refuses a path through a symbolic link, and build/ is one, so every path it reads is real.
# It also wants its inputs one folder below the folder it runs in.
EQ_DIR := $(shell realpath -m $(BUILD_DIR))/eqcheck
EQ_CELL_LIB := $(shell realpath -m $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib)
EQ_SRAM_LIB := $(shell realpath -m $(word 1,$(SRAM_LIBS)))
EQ_SYNTH_BUDGET ?= 240
EQ_LAYOUT_BUDGET ?= 540

.PHONY: equivalence equivalence-synth equivalence-layout
equivalence: equivalence-synth equivalence-layout

# Synthesize again with the stages that guide the search
# The run must give the flow's netlist exactly, or the stages would describe another netlist.
$(EQ_DIR)/in/stages/hints.lec: $(BUILD_DIR)/synth.v tools/eqcheck_stages.tcl
	rm -rf $(EQ_DIR)/in/stages $(EQ_DIR)/stages_synth.v
	mkdir -p $(EQ_DIR)/in
	@echo "Equivalence: synthesis again with stages"
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB=$(word 1,$(SRAM_LIBS)) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" FUNC_SDC=$(FUNC_SDC) \
		SYNTH_NETLIST=$(EQ_DIR)/stages_synth.v SYNTH_STAGES=$(EQ_DIR)/in/stages \
		$(GATESYN) tools/eqcheck_stages.tcl > $(EQ_DIR)/stages_synth.log 2>&1 || { tail -20 $(EQ_DIR)/stages_synth.log; exit 1; }
	cmp -s $(EQ_DIR)/stages_synth.v $(BUILD_DIR)/synth.v \
		|| { echo "Equivalence: synthesis with stages gave another netlist than $(BUILD_DIR)/synth.v"; exit 1; }
	test -s $@

# Reference of the RTL without the scan outputs, which the RTL ties low
$(EQ_DIR)/in/ref.v: $(BUILD_DIR)/synth.v $(RTL_FILES) tools/equivalence.mk
	mkdir -p $(EQ_DIR)/in
	@echo "Equivalence: reference of the RTL at LANES=$(LANES)"
	$(GATESYN) ref --top esno --names slang -G LANES=$(LANES) --lib $(EQ_CELL_LIB) --lib $(EQ_SRAM_LIB) --remove-port scan_out \
		--findings $(EQ_DIR)/ref_findings.txt -o $@.tmp $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	mv $@.tmp.boxes $@.boxes
	mv $@.tmp $@

# Copies of the netlists without the scan outputs
# Each port becomes a wire of the same name, so that the last flop of each chain keeps its readers.
define remove_scan_out
	mkdir -p $(dir $(2))
	python3 scripts/drop_port.py --top esno --port scan_out $(1) $(2).tmp
	mv $(2).tmp $(2)
endef

$(EQ_DIR)/in/synth.v: $(BUILD_DIR)/synth.v scripts/drop_port.py
	$(call remove_scan_out,$<,$@)

$(EQ_DIR)/in/layout.v: $(LAST_NETLIST) scripts/drop_port.py
	$(call remove_scan_out,$<,$@)

# Job files from the template
# The synthesized netlist is proven against the RTL, with the synthesis stages as hints. The layout
# netlist is proven against the synthesized one, so the two proofs together take it to the RTL: after
# high-effort synthesis its direct proof against the RTL left 716 points undecided in 540 s, and the
# proof against the synthesized netlist takes seconds.
EQ_GOLDEN_synth := in/ref.v
EQ_GOLDEN_layout := in/synth.v
EQ_HINTS_synth := hints: ['in/stages']\n

$(EQ_DIR)/synth.yaml $(EQ_DIR)/layout.yaml: $(EQ_DIR)/%.yaml: tools/eqcheck_job.yaml tools/equivalence.mk
	mkdir -p $(EQ_DIR)
	sed -e 's#@NAME@#$*#g' -e 's#@CELL_LIB@#$(EQ_CELL_LIB)#' -e 's#@SRAM_LIB@#$(EQ_SRAM_LIB)#' -e 's#@THREADS@#$(THREADS)#' \
		-e 's#@GOLDEN@#$(EQ_GOLDEN_$*)#' -e 's#@HINTS@#$(EQ_HINTS_$*)#' \
		-e 's#@BUDGET@#$(if $(filter synth,$*),$(EQ_SYNTH_BUDGET),$(EQ_LAYOUT_BUDGET))#' $< > $@.tmp
	! grep -n '@[A-Z_]*@' $@.tmp
	mv $@.tmp $@

# Prove each netlist; only exit 0 passes
# Any other status, an answer the budget cut short included, fails the target.
# The layout proof counts only after the synthesized netlist's proof, which runs first.
equivalence-layout: equivalence-synth $(EQ_DIR)/in/synth.v
equivalence-synth equivalence-layout: equivalence-%: $(EQ_DIR)/%.yaml $(EQ_DIR)/in/%.v $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/stages/hints.lec
	@echo "Equivalence: proving the $* netlist against the RTL"
	@cd $(EQ_DIR) && start=$$SECONDS && status=0 && { $(EQCHECK) --config $*.yaml > $*.out 2>&1 || status=$$?; } && \
		grep -h 'Verdict:' $*.out || tail -20 $*.out; \
		echo "Equivalence of the $* netlist: exit $$status after $$((SECONDS - start)) s"; \
		test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' $*.out
