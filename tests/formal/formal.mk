# Formal check of the result FIFO pointers

FORMAL := $(BUILD_DIR)/formal
FORMAL_TASKS := prove cover
FORMAL_TOOLS := sby yosys yosys-smtbmc yices-smt2

.PHONY: formal

# Each task must end in PASS. An unknown, a timeout or a missing tool fails the target.
formal:
	@for tool in $(FORMAL_TOOLS); do \
		command -v $$tool > /dev/null || { echo "Formal: $$tool not found"; exit 1; }; \
	done
	@yosys -q -p "help read_slang" > /dev/null 2>&1 || { echo "Formal: yosys has no read_slang"; exit 1; }
	@mkdir -p $(FORMAL)
	@for task in $(FORMAL_TASKS); do \
		echo "Formal: result FIFO, task $$task"; \
		status=0; \
		sby -f -d $(FORMAL)/$$task tests/formal/result_fifo.sby $$task > $(FORMAL)/$$task.log 2>&1 || status=$$?; \
		grep -E "summary: +(reached|unreached|failed|successful|engine)|  (reached|failed)|DONE" $(FORMAL)/$$task.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
		if [ $$status -ne 0 ] || ! grep -q "^PASS" $(FORMAL)/$$task/status 2>/dev/null; then \
			echo "Formal: task $$task did not pass (exit $$status), see $(FORMAL)/$$task.log"; exit 1; \
		fi; \
	done
	@echo "Formal: PASS"
