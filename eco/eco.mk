ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(shell find rtl tests model models -type f)
ECO_BENCH_JOBS ?= 4

.PHONY: eco-source eco-bench

eco-source: $(ECO_SOURCE)/.applied

# patched copy of the frozen sources
# the copy is made again from scratch, so a patch that no longer applies
# without fuzz stops the build instead of leaving an old tree in place
$(ECO_SOURCE)/.applied: $(ECO_PATCHES) $(ECO_INPUTS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tests model models $(ECO_SOURCE)/
	set -e; for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(CURDIR)/$$patch_file; \
	done
	touch $@

# the testbench runs on the patched RTL
eco-bench: $(ECO_SOURCE)/.applied
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tests/tests.mk bench \
	  BENCH_DIR=$(CURDIR)/$(ECO_DIR)/bench BENCH_JOBS=$(ECO_BENCH_JOBS)

# design.json of the patched copy, with paths from the project root
ECO_DESIGN := $(ECO_SOURCE)/design.json

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(ECO_SOURCE)/.applied
	jq --arg source $(ECO_SOURCE)/ \
	  '.files |= map($$source + .) | .bench.files |= map($$source + .) | .model = $$source + .model | .bench.plusargs += ["+test=credits"]' \
	  design.json > $@

# function checks of the ECO version
ECO_SIGNOFF_CONFIG := signoff/lpcb_eco.toml

.PHONY: eco-function

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/eco-function -j $(SIGNOFF_JOBS)

# netlist edits for the routed-database ECO
include eco/netlist.mk
