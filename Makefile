SHELL := /bin/bash
.DEFAULT_GOAL := ci

MERGE_LINES ?=

include tests/tests.mk
include model/model.mk
include flow/flow.mk
include tests/checks/checks.mk

SIGNOFF_CONFIG := signoff/lpcb.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: ci signoff-function signoff-early clean

# function checks on the RTL and its testbench
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

# constraints and taps on the placed database
signoff-early: $(FLOW_DIR)/gplace/lpcb.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/gplace/lpcb.odb

ci: signoff-function flow-ci signoff-early

clean:
	rm -rf build/*
