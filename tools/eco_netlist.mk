# ECO equivalence, scan shift and four-state checks
# Included by eco/netlist.mk, after the ECO's folders and files are set. Every check reads
# ECO_CHECK_NETLIST, the ECO layout's final netlist.

# Work folder of the ECO's proofs
# The paths are resolved, because eqcheck refuses a path through a symbolic link and build/ is one.
ECO_EQ_DIR := $(shell realpath -m $(ECO_BUILD_DIR))/eqcheck
ECO_CHECK_NETLIST ?= $(ECO_BUILD_DIR)/final.v
ECO_EQ_SYNTH_BUDGET ?= 240
ECO_EQ_LAYOUT_BUDGET ?= 540

.PHONY: eco-equivalence eco-equivalence-synth eco-equivalence-rtl eco-equivalence-patched eco-equivalence-resynth

# Synthesize the patched copy again with the stages that guide the search
$(ECO_EQ_DIR)/in/stages/hints.lec: $(ECO_BUILD_DIR)/synth.v tools/eqcheck_stages.tcl
	rm -rf $(ECO_EQ_DIR)/in/stages $(ECO_EQ_DIR)/stages_synth.v
	mkdir -p $(ECO_EQ_DIR)/in
	@echo "ECO equivalence: synthesis again with stages"
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB=$(word 1,$(SRAM_LIBS)) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL_FILES)" FUNC_SDC=$(FUNC_SDC) \
		SYNTH_NETLIST=$(ECO_EQ_DIR)/stages_synth.v SYNTH_STAGES=$(ECO_EQ_DIR)/in/stages \
		$(GATESYN) tools/eqcheck_stages.tcl > $(ECO_EQ_DIR)/stages_synth.log 2>&1 || { tail -20 $(ECO_EQ_DIR)/stages_synth.log; exit 1; }
	cmp -s $(ECO_EQ_DIR)/stages_synth.v $(ECO_BUILD_DIR)/synth.v \
		|| { echo "ECO equivalence: synthesis with stages gave another netlist than $(ECO_BUILD_DIR)/synth.v"; exit 1; }
	test -s $@

# Reference of the patched RTL without the scan outputs
$(ECO_EQ_DIR)/in/ref.v: $(ECO_BUILD_DIR)/synth.v tools/eco_netlist.mk
	mkdir -p $(ECO_EQ_DIR)/in
	@echo "ECO equivalence: reference of the patched RTL at LANES=$(LANES)"
	$(GATESYN) ref --top esno --names slang -G LANES=$(LANES) --lib $(EQ_CELL_LIB) --lib $(EQ_SRAM_LIB) --remove-port scan_out \
		--findings $(ECO_EQ_DIR)/ref_findings.txt -o $@.tmp $(ECO_RTL_FILES) > $(ECO_EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(ECO_EQ_DIR)/ref.log; exit 1; }
	mv $@.tmp.boxes $@.boxes
	mv $@.tmp $@

# Copies without the scan outputs
$(ECO_EQ_DIR)/in/synth.v: $(ECO_BUILD_DIR)/synth.v scripts/drop_port.py
	$(call remove_scan_out,$<,$@)

$(ECO_EQ_DIR)/in/patched.v: $(ECO_BUILD_DIR)/synth_patched.v scripts/drop_port.py
	$(call remove_scan_out,$<,$@)

$(ECO_EQ_DIR)/in/edited.v: $(ECO_CHECK_NETLIST) scripts/drop_port.py FORCE
	$(call remove_scan_out,$<,$@.new)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Job files
# synth: the resynthesized netlist against the patched RTL, guided by the stages.
# edited: the edited netlist against the patched RTL, guided by the same stages.
# patched: the patched synthesis (the sign-off's files.synth) against the resynthesized netlist, register
# by register. Against the patched RTL directly, the stages of the resynthesis do not fit the base
# release's gates, and the search ran out of its budget (900 s) with and without them.
# resynth: the edited netlist against the patched synthesis, register by register, because the edit
# keeps every register name of the base release.
# The chain synth, patched, resynth proves the edited netlist equal to the patched RTL. The job edited
# (make eco-equivalence-rtl) tries that in one step and is not part of the chain: on the ECO's final
# netlist it ran out of its budget (540 s) with the stages of the resynthesis.
define eco_job
	mkdir -p $(ECO_EQ_DIR)
	sed -e 's#in/@NAME@.v#in/$(3).v#' -e 's#@NAME@#$(1)#g' -e 's#@GOLDEN@#in/$(2).v#' -e 's#@CELL_LIB@#$(EQ_CELL_LIB)#' \
		-e 's#@SRAM_LIB@#$(EQ_SRAM_LIB)#' -e 's#@THREADS@#$(THREADS)#' -e 's#@BUDGET@#$(4)#' \
		-e "s#@HINTS@#$(if $(5),hints: ['in/stages']\\n,)#" tools/eqcheck_job.yaml > $@.tmp
	! grep -n '@[A-Z_]*@' $@.tmp
	grep -q "in/$(2).v" $@.tmp
	grep -q "in/$(3).v" $@.tmp
	mv $@.tmp $@
endef

$(ECO_EQ_DIR)/synth.yaml: tools/eqcheck_job.yaml tools/eco_netlist.mk
	$(call eco_job,synth,ref,synth,$(ECO_EQ_SYNTH_BUDGET),hints)

$(ECO_EQ_DIR)/edited.yaml: tools/eqcheck_job.yaml tools/eco_netlist.mk
	$(call eco_job,edited,ref,edited,$(ECO_EQ_LAYOUT_BUDGET),hints)

$(ECO_EQ_DIR)/patched.yaml: tools/eqcheck_job.yaml tools/eco_netlist.mk
	$(call eco_job,patched,synth,patched,$(ECO_EQ_LAYOUT_BUDGET),)

$(ECO_EQ_DIR)/resynth.yaml: tools/eqcheck_job.yaml tools/eco_netlist.mk
	$(call eco_job,resynth,patched,edited,$(ECO_EQ_LAYOUT_BUDGET),)

# Prove; only exit 0 with the verdict EQUIVALENT passes
define eco_prove
	@echo "ECO equivalence: proving $(2)"
	@cd $(ECO_EQ_DIR) && start=$$SECONDS && status=0 && { $(EQCHECK) --config $(1).yaml > $(1).out 2>&1 || status=$$?; } && \
		grep -h 'Verdict:' $(1).out || tail -20 $(1).out; \
		echo "ECO equivalence of $(2): exit $$status after $$((SECONDS - start)) s"; \
		test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' $(1).out
endef

eco-equivalence-synth: $(ECO_EQ_DIR)/synth.yaml $(ECO_EQ_DIR)/in/synth.v $(ECO_EQ_DIR)/in/ref.v $(ECO_EQ_DIR)/in/stages/hints.lec
	$(call eco_prove,synth,the resynthesized netlist against the patched RTL)

eco-equivalence-rtl: $(ECO_EQ_DIR)/edited.yaml $(ECO_EQ_DIR)/in/edited.v $(ECO_EQ_DIR)/in/ref.v $(ECO_EQ_DIR)/in/stages/hints.lec
	$(call eco_prove,edited,$(ECO_CHECK_NETLIST) against the patched RTL)

eco-equivalence-patched: $(ECO_EQ_DIR)/patched.yaml $(ECO_EQ_DIR)/in/patched.v $(ECO_EQ_DIR)/in/synth.v $(ECO_EQ_DIR)/in/ref.v
	$(call eco_prove,patched,the patched synthesis against the resynthesized netlist)

eco-equivalence-resynth: $(ECO_EQ_DIR)/resynth.yaml $(ECO_EQ_DIR)/in/edited.v $(ECO_EQ_DIR)/in/patched.v $(ECO_EQ_DIR)/in/ref.v
	$(call eco_prove,resynth,$(ECO_CHECK_NETLIST) against the patched synthesis)

eco-equivalence: eco-equivalence-synth eco-equivalence-patched eco-equivalence-resynth

# Scan shift through every chain of the ECO netlist
# The chain lengths are those of the base release's stitching with the edit's changes, as the edit
# session reports them.
.PHONY: eco-scan-check eco-xcheck

eco-scan-check: $(ECO_CHECK_NETLIST) $(ECO_BUILD_DIR)/scan_chains.log
	NETLIST=$(ECO_CHECK_NETLIST) STITCH_LOG=$(ECO_BUILD_DIR)/scan_chains.log BUILD=$(ECO_BUILD_DIR)/scan LANES=$(LANES) \
		SIMULATOR_COMMAND="$(GATE_SIMULATOR)" tests/scan/run.sh

# Run the patched RTL and the resynthesized netlist from unknown state through both resets
# As in the base release, the netlist is the one before scan stitching. On a stitched netlist the scan outputs
# follow the last flop of each chain, which no reset sets, and read unknown in functional mode.
ECO_XCHECK_NETLIST ?= $(ECO_BUILD_DIR)/synth_patched.v

eco-xcheck: $(ECO_XCHECK_NETLIST) $(ECO_SRC)/.applied
	RTL_FILES="$(patsubst $(ROOT)/%,%,$(ECO_RTL_FILES))" BUILD=$(ECO_BUILD_DIR)/xcheck LANES=$(LANES) \
		SIMULATOR_COMMAND="$(RTL_SIMULATOR)" tests/xcheck/run.sh
	NETLIST=$(ECO_XCHECK_NETLIST) BUILD=$(ECO_BUILD_DIR)/xcheck LANES=$(LANES) SIMULATOR_COMMAND="$(GATE_SIMULATOR)" tests/xcheck/run.sh
