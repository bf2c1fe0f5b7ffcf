# Formal check of the result FIFO pointers and resets

FORMAL := $(BUILD_DIR)/formal
FORMAL_RUNS := result_fifo:prove result_fifo:cover result_fifo_resets:prove result_fifo_resets:cover result_fifo_resets:race
FORMAL_TOOLS := sby yosys yosys-smtbmc yices-smt2

.PHONY: formal

# Each task must end in PASS. An unknown, a timeout or a missing tool fails the target.
formal:
	@for tool in $(FORMAL_TOOLS); do \
		command -v $$tool > /dev/null || { echo "Formal: $$tool not found"; exit 1; }; \
	done
	@yosys -q -p "help read_slang" > /dev/null 2>&1 || { echo "Formal: yosys has no read_slang"; exit 1; }
	@mkdir -p $(FORMAL)
	@for run in $(FORMAL_RUNS); do \
		config=$${run%%:*}; \
		task=$${run##*:}; \
		echo "Formal: $$config, task $$task"; \
		status=0; \
		sby -f -d $(FORMAL)/$$config-$$task tests/formal/$$config.sby $$task > $(FORMAL)/$$config-$$task.log 2>&1 || status=$$?; \
		grep -E "summary: +(Elapsed clock|unreached|failed|successful|engine)|Reached cover statement|DONE" $(FORMAL)/$$config-$$task.log \
			| sed -E 's/^SBY [0-9:]* \[[^]]*\] //; s/^engine_0: ## +[0-9:]+ +//'; \
		if [ $$status -ne 0 ] || ! grep -q "^PASS" $(FORMAL)/$$config-$$task/status 2>/dev/null; then \
			echo "Formal: $$config task $$task did not pass (exit $$status), see $(FORMAL)/$$config-$$task.log"; exit 1; \
		fi; \
	done
	@echo "Formal: PASS"
