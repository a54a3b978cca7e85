SHELL := /bin/bash
.DEFAULT_GOAL := ci

MERGE_LINES ?=

include tests/tests.mk
include eco/eco.mk
include model/model.mk
include flow/flow.mk
include views/views.mk
include tests/checks/checks.mk

SIGNOFF_CONFIG := signoff/lpcb.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
FINAL_DB := $(FLOW_DIR)/final/lpcb.odb

.PHONY: ci signoff signoff-function signoff-early own-checks clean

# function checks on the RTL and its testbench
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

# constraints and taps on the placed database
signoff-early: $(FLOW_DIR)/gplace/lpcb.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/gplace/lpcb.odb

ci: signoff-function flow-ci signoff-early

# the whole sign-off from the sources to the GDS, then the project's own checks;
# every part runs, and the target fails if any part failed
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# scan shift through every chain, the layout checks and the IR drop at the required macro power on the
# final database, the four-state run on the RTL
own-checks: final
	@status=0; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory check-layout CHECK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory check-ir IR_DB=$(FINAL_DB) || status=1; \
	if [ $$status -ne 0 ]; then echo "own checks: at least one failed"; else echo "own checks: all passed"; fi; \
	exit $$status

clean:
	rm -rf build/*
