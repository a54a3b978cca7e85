FLOW_DIR := build/flow
FLOW_THREADS ?= 8
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/platform.tcl flow/settings.tcl flow/lib.tcl
FLOW_SDC := constraints/flow.sdc constraints/func.sdc

# A stage reruns only when the content of its inputs changes. Each stage has a
# key file holding the checksums of its inputs, rewritten only when they differ.
define flow_key
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "MERGE_LINES=$(MERGE_LINES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_run
	@mkdir -p $(dir $(2))
	@echo "flow: $(1), log in $(dir $(2))log"
	@cd $(CURDIR) && $(3) > $(dir $(2))log 2>&1 || { tail -40 $(dir $(2))log; exit 1; }
	@touch $(2)
endef

.PHONY: synth floorplan gplace place check-floorplan flow-ci flow-clean FORCE

synth: $(FLOW_DIR)/synth/lpcb.v
floorplan: $(FLOW_DIR)/floorplan/lpcb.odb
gplace: $(FLOW_DIR)/gplace/lpcb.odb
place: $(FLOW_DIR)/place/lpcb.odb

$(FLOW_DIR)/synth.key: FORCE
	$(call flow_key,$(FLOW_RTL) flow/synth.tcl flow/platform.tcl)

$(FLOW_DIR)/synth/lpcb.v: $(FLOW_DIR)/synth.key
	$(call flow_run,synthesis,$@,TMPDIR=/tmp SYNTH_DIR=$(dir $@) RTL_FILES="$(FLOW_RTL)" MERGE_LINES=$(MERGE_LINES) \
		yosys -c flow/synth.tcl)

$(FLOW_DIR)/floorplan.key: $(FLOW_DIR)/synth/lpcb.v FORCE
	$(call flow_key,$< flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON))

$(FLOW_DIR)/floorplan/lpcb.odb: $(FLOW_DIR)/floorplan.key
	$(call flow_run,floorplan,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) NETLIST=$(FLOW_DIR)/synth/lpcb.v \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/floorplan.tcl)

$(FLOW_DIR)/gplace.key: $(FLOW_DIR)/floorplan/lpcb.odb FORCE
	$(call flow_key,$< flow/global_place.tcl flow/scan.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/gplace/lpcb.odb: $(FLOW_DIR)/gplace.key
	$(call flow_run,global placement,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) FLOORPLAN_DB=$(FLOW_DIR)/floorplan/lpcb.odb \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/global_place.tcl)

$(FLOW_DIR)/place.key: $(FLOW_DIR)/gplace/lpcb.odb FORCE
	$(call flow_key,$< flow/place.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/place/lpcb.odb: $(FLOW_DIR)/place.key
	$(call flow_run,detailed placement,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) GLOBAL_PLACE_DB=$(FLOW_DIR)/gplace/lpcb.odb \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/place.tcl)

# floorplan and scan targets, on the latest placed database (CHECK_DB overrides)
CHECK_DB ?= $(FLOW_DIR)/gplace/lpcb.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit flow/check_floorplan.tcl

flow-ci: gplace check-floorplan

flow-clean:
	rm -rf $(FLOW_DIR)/synth* $(FLOW_DIR)/floorplan* $(FLOW_DIR)/gplace* $(FLOW_DIR)/place*
