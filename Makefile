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

SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
FINAL_DB := $(FLOW_DIR)/final/lpcb.odb

.PHONY: ci ci-parts signoff signoff-function signoff-early own-checks clean

# function checks on the RTL and its testbench
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

# constraints and taps on the placed database
signoff-early: $(FLOW_DIR)/gplace/lpcb.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/gplace/lpcb.odb

# the ECO version's function checks run on its patched copy, so a patch that
# no longer applies or an ECO bench that fails stops CI as well; the function
# checks run beside the flow, each part's output printed when it ends
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-parts

ci-parts: signoff-function eco-function flow-ci signoff-early

# The whole sign-off from the sources to the GDS, for the frozen and the ECO version,
# then the project's own checks and the hand-off views of both. The ECO build starts
# from the frozen final database and runs beside the frozen version's sign-off, own
# checks and views; check-ir reads the power that its version's sign-off wrote, so
# each branch keeps its order. Every part runs, and the target fails if any part failed.
ECO_FINAL_DB := build/eco/flow/final/lpcb.odb
SIGNOFF_LOGS := build/logs
ECO_FLOW_THREADS ?= 8

signoff: final
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: frozen version's sign-off, own checks and views, log in $(SIGNOFF_LOGS)/frozen.log"
	@echo "signoff: ECO build, sign-off, own checks and views, log in $(SIGNOFF_LOGS)/eco.log"
	@( status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory views VIEWS_VERSION=frozen || status=1; \
	  echo "signoff: frozen branch exit $$status"; exit $$status ) > $(SIGNOFF_LOGS)/frozen.log 2>&1 & frozen=$$!; \
	( status=0; \
	  $(MAKE) --no-print-directory eco-source eco-final FLOW_THREADS=$(ECO_FLOW_THREADS) || status=1; \
	  signoff run signoff/lpcb_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory own-checks OWN_VERSION=eco || status=1; \
	  $(MAKE) --no-print-directory views VIEWS_VERSION=eco FLOW_THREADS=$(ECO_FLOW_THREADS) || status=1; \
	  echo "signoff: ECO branch exit $$status"; exit $$status ) > $(SIGNOFF_LOGS)/eco.log 2>&1 & eco=$$!; \
	status=0; \
	wait $$frozen || status=1; \
	wait $$eco || status=1; \
	for branch in frozen eco; do \
	  grep -E '^(SIGNOFF|own checks|signoff:|views)' $(SIGNOFF_LOGS)/$$branch.log; \
	done; \
	exit $$status

# scan shift through every chain, the layout checks, the IR drop and the timing correlation with
# sign-off on the final database, the four-state run on the RTL; OWN_VERSION=eco checks the ECO
# database and RTL
OWN_VERSION ?= frozen
ifeq ($(OWN_VERSION),eco)
OWN_ARGS := SCAN_DB=$(ECO_FINAL_DB) CHECK_DB=$(ECO_FINAL_DB) IR_DB=$(ECO_FINAL_DB) CHECK_SPEF=build/eco/flow/final/lpcb.spef \
	IR_POWER=build/signoff/lpcb_eco/power/instances.tsv CHECKS_DIR=build/checks-eco \
	CORRELATE_SIGNOFF=build/signoff/lpcb_eco/timing/func \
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
	$(MAKE) --no-print-directory correlate $(OWN_ARGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "own checks ($(OWN_VERSION)): at least one failed"; else echo "own checks ($(OWN_VERSION)): all passed"; fi; \
	exit $$status

clean:
	rm -rf build/*
