BENCH_RTL ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv))
BENCH_FILES := tests/lpcb_ref.sv tests/lpcb_axi_memory.sv tests/lpcb_axil_device.sv tests/lpcb_tb.sv
BENCH_DIR ?= build/bench
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench
BENCH_PERIOD_NS := 1.176
BENCH_JOBS ?= 4

# one run per entry; commas separate the plusargs of a run
BENCH_RUNS := test=workload test=tag_bound test=latency test=merge test=hazards test=mmio test=errors \
              test=random,seed=1 test=random,seed=2 test=reset test=handshake

VERILATOR_FLAGS := --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
                   --x-initial unique --x-assign unique --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module lpcb_tb --prefix Vbench -o bench --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -n 20 $(BENCH_DIR)/build.log; exit 1)
	MAKEFLAGS= make -s -C $(BENCH_DIR)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(BENCH_DIR)/compile.log 2>&1 || (tail -n 20 $(BENCH_DIR)/compile.log; exit 1)

# A run passes when it printed no BENCH FAIL or simulator error and its last
# line, past FIGURE lines and the simulator's own report, is BENCH PASS.
bench: $(BENCH_PROGRAM)
	@mkdir -p $(BENCH_DIR)/logs; \
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    printf 'pass  %-22s %6.1f s\n' $$run $$seconds; \
	  else \
	    printf 'FAIL  %-22s %6.1f s  %s\n' $$run $$seconds "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log || true; \
	done; \
	exit $$failed
