CHECKS_DIR ?= build/checks
CHECKS_TIMEOUT ?= 300
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

FOUR_STATE_RTL ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv))

SCAN_FLOW_DIR ?= $(or $(FLOW_DIR),build/flow)
SCAN_DB ?= $(SCAN_FLOW_DIR)/place/lpcb.odb
SCAN_LOG ?= $(SCAN_FLOW_DIR)/gplace/log
SCAN_NETLIST ?= $(CHECKS_DIR)/lpcb_scan.v

.PHONY: four-state scan-shift

# Icarus has no concurrent assertions, so they are left out with -gno-assertions.
# A check passes only on its PASS line, so a crash or a time-out fails it.
four-state:
	@mkdir -p $(CHECKS_DIR)
	iverilog -g2012 -gno-assertions -o $(CHECKS_DIR)/four_state.vvp -s four_state_tb \
	  $(FOUR_STATE_RTL) tests/checks/four_state_tb.sv > $(CHECKS_DIR)/four_state_build.log 2>&1 \
	  || (tail -n 20 $(CHECKS_DIR)/four_state_build.log; exit 1)
	timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_DIR)/four_state.vvp > $(CHECKS_DIR)/four_state.log 2>&1; \
	grep '^FOUR-STATE' $(CHECKS_DIR)/four_state.log | tail -n 40; \
	grep -qx 'FOUR-STATE PASS' $(CHECKS_DIR)/four_state.log

# L and SL cell models are renamed from the kit's RVT views. Their timing
# sections are cut and the delayed copies of the inputs become the inputs, which
# takes the shift run from six minutes to two with the same result.
$(CHECKS_DIR)/cells/.done: $(wildcard $(CELL_MODELS)/*.v)
	@mkdir -p $(CHECKS_DIR)/cells
	for file in $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(CELL_MODELS)/empty.v; do \
	  for flavour in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e '/\/\/ Timing/,/endspecify/d' -e 's/delayed_//g' \
	      $$file > $(CHECKS_DIR)/cells/$$(basename $$file .v)_$$flavour.v || exit 1; \
	  done; \
	done
	touch $@

# The chain walk on the database and the shift run both go ahead, and the
# target fails if either fails.
scan-shift: $(CHECKS_DIR)/cells/.done
	@test -f $(SCAN_DB) || (echo "SCAN FAIL $(SCAN_DB) is missing"; exit 1)
	@test -f $(SCAN_LOG) || (echo "SCAN FAIL $(SCAN_LOG) is missing"; exit 1)
	@test $$(grep -c '^scan: chain' $(SCAN_LOG)) -eq 16 || (echo "SCAN FAIL $(SCAN_LOG) does not list 16 chains"; exit 1)
	@status=0; \
	rm -f $(SCAN_NETLIST); \
	SCAN_DB=$(SCAN_DB) SCAN_LOG=$(SCAN_LOG) SCAN_NETLIST=$(SCAN_NETLIST) timeout $(CHECKS_TIMEOUT) \
	  openroad -threads 4 -exit -no_init tests/checks/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1; \
	grep '^SCAN' $(CHECKS_DIR)/write_netlist.log; \
	grep -qx 'SCAN CHAINS PASS' $(CHECKS_DIR)/write_netlist.log || status=1; \
	test -s $(SCAN_NETLIST) || { tail -n 20 $(CHECKS_DIR)/write_netlist.log; echo "SCAN FAIL no netlist written"; exit 1; }; \
	iverilog -g2012 -o $(CHECKS_DIR)/scan_shift.vvp -s scan_shift_tb tests/checks/scan_shift_tb.sv \
	  $(SCAN_NETLIST) models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv $(CHECKS_DIR)/cells/*.v \
	  > $(CHECKS_DIR)/scan_shift_build.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/scan_shift_build.log; exit 1; }; \
	timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_DIR)/scan_shift.vvp \
	  $$(sed -n -E 's/^scan: chain ([0-9]+), ([0-9]+) flip-flops$$/+length\1=\2/p' $(SCAN_LOG)) \
	  > $(CHECKS_DIR)/scan_shift.log 2>&1; \
	grep '^SCAN' $(CHECKS_DIR)/scan_shift.log; \
	grep -qx 'SCAN PASS' $(CHECKS_DIR)/scan_shift.log || status=1; \
	exit $$status

# The flow's makefile defaults CHECK_DB to the placed database. Here it counts
# only when given on the command line or in the environment, and the final
# database is checked otherwise.
LAYOUT_DB ?= $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(or $(FLOW_DIR),build/flow)/final/lpcb.odb)
CHECK_SPEF ?= $(or $(FLOW_DIR),build/flow)/final/lpcb.spef
LAYOUT_TIMEOUT ?= 900

.PHONY: check-layout

# The database is not a prerequisite, because make would otherwise start the
# flow to build it, and a missing database fails the check. The floorplan run and
# the three corner runs all go ahead, and the target fails if any of them fails.
check-layout:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	CHECK_DB=$(LAYOUT_DB) timeout $(LAYOUT_TIMEOUT) openroad -threads 4 -no_init -exit flow/check_floorplan.tcl \
	  > $(CHECKS_DIR)/layout_floorplan.log 2>&1; \
	grep -E '^(PASS|FAIL|N/A|NOTE|check_floorplan:)|^      ' $(CHECKS_DIR)/layout_floorplan.log; \
	grep -qx 'check_floorplan: all items passed' $(CHECKS_DIR)/layout_floorplan.log || status=1; \
	for corner in slow fast typical; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(LAYOUT_DB) CHECK_SPEF='$(CHECK_SPEF)' CHECKS_DIR=$(CHECKS_DIR) \
	    timeout $(LAYOUT_TIMEOUT) openroad -threads 4 -no_init -exit flow/check_layout.tcl > $(CHECKS_DIR)/layout_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL|NOTE|check_layout:)|^      ' $(CHECKS_DIR)/layout_$$corner.log; \
	  grep -qx 'check_layout: all items passed' $(CHECKS_DIR)/layout_$$corner.log || status=1; \
	done; \
	exit $$status

# static drop with the macros at the requirements' power and the logic at the
# sign-off workload's, fed at the bump sites
IR_DB ?= $(LAYOUT_DB)
IR_POWER ?= build/signoff/lpcb/power/instances.tsv
IR_TIMEOUT ?= 1200

.PHONY: check-ir

# the drop is read twice: with the register files at the requirements' figures, and
# at their own Liberty power on the workload, which sign-off's power figure takes
check-ir:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for reading in required liberty; do \
	  if [ $$reading = liberty ]; then export IR_MACRO_MW=liberty; fi; \
	  CHECK_DB=$(IR_DB) POWER_TSV=$(IR_POWER) CHECKS_DIR=$(CHECKS_DIR) timeout $(IR_TIMEOUT) \
	    openroad -threads 2 -no_init -exit flow/check_ir.tcl > $(CHECKS_DIR)/ir_$$reading.log 2>&1; \
	  grep '^check_ir:' $(CHECKS_DIR)/ir_$$reading.log; \
	  grep -qx 'check_ir: PASS' $(CHECKS_DIR)/ir_$$reading.log || status=1; \
	done; \
	exit $$status

# the flow's final timing against sign-off's on the database sign-off timed, worst
# slack per path group at SS and FF; run after sign-off
CORRELATE_DB ?= $(LAYOUT_DB)
CORRELATE_SPEF ?= $(CHECK_SPEF)
CORRELATE_SIGNOFF ?= build/signoff/lpcb/timing/func
CORRELATE_TIMEOUT ?= 900

.PHONY: correlate

correlate:
	@mkdir -p $(CHECKS_DIR)
	@CORRELATE_DB=$(CORRELATE_DB) CORRELATE_SPEF=$(CORRELATE_SPEF) CORRELATE_SIGNOFF=$(CORRELATE_SIGNOFF) \
	  CORRELATE_REPORT=$(CHECKS_DIR)/correlation.rpt FLOW_THREADS=4 timeout $(CORRELATE_TIMEOUT) \
	  openroad -threads 4 -no_init -exit flow/correlate.tcl > $(CHECKS_DIR)/correlation.log 2>&1; \
	status=$$?; \
	grep -E '^(CORRELATION|correlation:|FLOW ERROR)' $(CHECKS_DIR)/correlation.log; \
	grep -q '^CORRELATION PASS' $(CHECKS_DIR)/correlation.log && [ $$status -eq 0 ]
