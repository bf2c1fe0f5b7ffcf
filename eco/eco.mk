# Release 1.1: the functional ECO on the routed database of release 1.0
# Release 1.0's sources stay as they are. The patches in eco/ apply, in the order of their names,
# to a copy of rtl/, model/, tb/, tests/, scripts/ and design.json under $(ECO_SRC), and every ECO
# step reads that copy.
ECO_BUILD ?= build/eco
ECO_BUILD_DIR := $(abspath $(ECO_BUILD))
ECO_SRC := $(ECO_BUILD_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests scripts design.json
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
