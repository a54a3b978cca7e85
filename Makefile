SHELL := /bin/bash
.DEFAULT_GOAL := ci

MERGE_LINES ?=

include tests/tests.mk
include eco/eco.mk
include model/model.mk
include flow/flow.mk
include eco/flow.mk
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

# the whole sign-off from the sources to the GDS, for the frozen and the ECO version, then the
# project's own checks and the hand-off views of both; every part runs, and the target fails
# if any part failed
ECO_FINAL_DB := build/eco/flow/final/lpcb.odb

signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-source eco-final || status=1; \
	signoff run signoff/lpcb_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_VERSION=eco || status=1; \
	$(MAKE) --no-print-directory views VIEWS_VERSION=frozen || status=1; \
	$(MAKE) --no-print-directory views VIEWS_VERSION=eco || status=1; \
	exit $$status

# scan shift through every chain, the layout checks and the IR drop at the required macro power on the
# final database, the four-state run on the RTL; OWN_VERSION=eco checks the ECO database and RTL
OWN_VERSION ?= frozen
ifeq ($(OWN_VERSION),eco)
OWN_ARGS := SCAN_DB=$(ECO_FINAL_DB) CHECK_DB=$(ECO_FINAL_DB) IR_DB=$(ECO_FINAL_DB) CHECK_SPEF=build/eco/flow/final/lpcb.spef \
	IR_POWER=build/signoff/lpcb_eco/power/instances.tsv CHECKS_DIR=build/checks-eco \
	FOUR_STATE_RTL="$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) $(sort $(wildcard $(ECO_SOURCE)/models/*.sv))"
else
OWN_ARGS := SCAN_DB=$(FINAL_DB) CHECK_DB=$(FINAL_DB) IR_DB=$(FINAL_DB)
endif

own-checks:
	@status=0; \
	$(MAKE) --no-print-directory four-state $(OWN_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift $(OWN_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-layout $(OWN_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-ir $(OWN_ARGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "own checks ($(OWN_VERSION)): at least one failed"; else echo "own checks ($(OWN_VERSION)): all passed"; fi; \
	exit $$status

clean:
	rm -rf build/*
