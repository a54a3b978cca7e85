FLOW_DIR := build/flow
FLOW_THREADS ?= 12
# The stages from the floorplan to global routing run on a thread count of
# their own, pinned, since the placers' results move with it; the seeded
# placement was chosen at this count (runs/seed-1.rst).
PLACE_THREADS ?= 6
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

# detailed routing of the whole die from a repaired database: $(1) the database,
# $(2) the target, $(3) more environment; at most five attempts
define reroute_run
	@mkdir -p $(dir $(2))
	@rm -f $(dir $(2))released.txt
	@echo "flow: detailed routing of the whole die, log in $(dir $(2))log"
	@cd $(CURDIR) && for attempt in 1 2 3 4 5; do \
	  FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $(2)) REPAIR_DB=$(1) $(3) \
	    openroad -no_init -threads $(FLOW_THREADS) -exit flow/reroute.tcl > $(dir $(2))log 2>&1; status=$$?; \
	  cp $(dir $(2))log $(dir $(2))log.$$attempt; \
	  [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -40 $(dir $(2))log; exit 1; fi
	@touch $(2)
endef

.PHONY: synth floorplan gplace place cts groute droute repair reroute repair2 reroute2 repair3 reroute3 repair4 reroute4 final check-floorplan flow-ci flow-clean FORCE

synth: $(FLOW_DIR)/synth/lpcb.v
floorplan: $(FLOW_DIR)/floorplan/lpcb.odb
gplace: $(FLOW_DIR)/gplace/lpcb.odb
place: $(FLOW_DIR)/place/lpcb.odb
cts: $(FLOW_DIR)/cts/lpcb.odb
groute: $(FLOW_DIR)/groute/lpcb.odb
droute: $(FLOW_DIR)/droute/lpcb.odb
final: $(FLOW_DIR)/final/lpcb.gds
repair: $(FLOW_DIR)/repair/lpcb.odb
reroute: $(FLOW_DIR)/reroute/lpcb.odb
repair2: $(FLOW_DIR)/repair2/lpcb.odb
reroute2: $(FLOW_DIR)/reroute2/lpcb.odb
repair3: $(FLOW_DIR)/repair3/lpcb.odb
reroute3: $(FLOW_DIR)/reroute3/lpcb.odb
repair4: $(FLOW_DIR)/repair4/lpcb.odb
reroute4: $(FLOW_DIR)/reroute4/lpcb.odb

$(FLOW_DIR)/synth.key: FORCE
	$(call flow_key,$(FLOW_RTL) flow/synth.tcl flow/platform.tcl)

$(FLOW_DIR)/synth/lpcb.v: $(FLOW_DIR)/synth.key
	$(call flow_run,synthesis,$@,TMPDIR=/tmp SYNTH_DIR=$(dir $@) RTL_FILES="$(FLOW_RTL)" MERGE_LINES=$(MERGE_LINES) \
		yosys -c flow/synth.tcl)

$(FLOW_DIR)/floorplan.key: $(FLOW_DIR)/synth/lpcb.v FORCE
	$(call flow_key,$< flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON))

$(FLOW_DIR)/floorplan/lpcb.odb: $(FLOW_DIR)/floorplan.key
	$(call flow_run,floorplan,$@,FLOW_THREADS=$(PLACE_THREADS) STAGE_DIR=$(dir $@) NETLIST=$(FLOW_DIR)/synth/lpcb.v \
		openroad -no_init -threads $(PLACE_THREADS) -exit flow/floorplan.tcl)

$(FLOW_DIR)/gplace.key: $(FLOW_DIR)/floorplan/lpcb.odb FORCE
	$(call flow_key,$< flow/global_place.tcl flow/global_place_repair.tcl flow/regions.tcl flow/spares.tcl flow/scan.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/gplace/lpcb.odb: $(FLOW_DIR)/gplace.key
	$(call flow_run,global placement,$@,FLOW_THREADS=$(PLACE_THREADS) STAGE_DIR=$(dir $@) FLOORPLAN_DB=$(FLOW_DIR)/floorplan/lpcb.odb \
		bash -c 'openroad -no_init -threads $(PLACE_THREADS) -exit flow/global_place.tcl && \
		openroad -no_init -threads $(PLACE_THREADS) -exit flow/global_place_repair.tcl')

$(FLOW_DIR)/place.key: $(FLOW_DIR)/gplace/lpcb.odb FORCE
	$(call flow_key,$< flow/place.tcl flow/place_mirror.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/place/lpcb.odb: $(FLOW_DIR)/place.key
	$(call flow_run,detailed placement,$@,FLOW_THREADS=$(PLACE_THREADS) STAGE_DIR=$(dir $@) GLOBAL_PLACE_DB=$(FLOW_DIR)/gplace/lpcb.odb \
		openroad -no_init -threads $(PLACE_THREADS) -exit flow/place.tcl)

# PLACE_DB lets the later stages start from a placement built elsewhere
PLACE_DB ?= $(FLOW_DIR)/place/lpcb.odb

$(FLOW_DIR)/cts.key: $(PLACE_DB) FORCE
	$(call flow_key,$< flow/cts.tcl flow/tree.tcl flow/scan.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/cts/lpcb.odb: $(FLOW_DIR)/cts.key
	$(call flow_run,clock tree and hold repair,$@,FLOW_THREADS=$(PLACE_THREADS) STAGE_DIR=$(dir $@) PLACE_DB=$(PLACE_DB) \
		openroad -no_init -threads $(PLACE_THREADS) -exit flow/cts.tcl)

$(FLOW_DIR)/groute.key: $(FLOW_DIR)/cts/lpcb.odb FORCE
	$(call flow_key,$< flow/global_route.tcl flow/hold.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/groute/lpcb.odb: $(FLOW_DIR)/groute.key
	$(call flow_run,global routing,$@,FLOW_THREADS=$(PLACE_THREADS) STAGE_DIR=$(dir $@) CTS_DB=$(FLOW_DIR)/cts/lpcb.odb \
		QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(PLACE_THREADS) -exit flow/global_route.tcl)

$(FLOW_DIR)/droute.key: $(FLOW_DIR)/groute/lpcb.odb FORCE
	$(call flow_key,$< flow/detail_route.tcl $(FLOW_COMMON))

$(FLOW_DIR)/droute/lpcb.odb: $(FLOW_DIR)/droute.key
	$(call flow_run,detailed routing,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) ROUTE_DB=$(FLOW_DIR)/groute/lpcb.odb \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/detail_route.tcl)

# Repair that adds cells on the routed database (clock edits, electrical, hold
# and SLVT repair), and detailed routing of the whole die from its wires
$(FLOW_DIR)/repair.key: $(FLOW_DIR)/droute/lpcb.odb FORCE
	$(call flow_key,$< flow/repair_routed.tcl flow/routed_procs.tcl flow/tree.tcl flow/clock_slew.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/repair/lpcb.odb: $(FLOW_DIR)/repair.key
	$(call flow_run,repair on the routed database,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) \
		DETAIL_ROUTE_DB=$(FLOW_DIR)/droute/lpcb.odb DETAIL_ROUTE_LOG=$(FLOW_DIR)/droute/detailed_route.log \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/repair_routed.tcl)

$(FLOW_DIR)/reroute.key: $(FLOW_DIR)/repair/lpcb.odb FORCE
	$(call flow_key,$< flow/reroute.tcl flow/routed_procs.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

# the router is started again, from the written database, after each stop on a
# pin without an access point (status 3, see flow/reroute.tcl)
$(FLOW_DIR)/reroute/lpcb.odb: $(FLOW_DIR)/reroute.key
	$(call reroute_run,$(FLOW_DIR)/repair/lpcb.odb,$@,)

# a second round on the routed layout of the first
$(FLOW_DIR)/repair2.key: $(FLOW_DIR)/reroute/lpcb.odb FORCE
	$(call flow_key,$< flow/repair_routed.tcl flow/routed_procs.tcl flow/tree.tcl flow/clock_slew.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/repair2/lpcb.odb: $(FLOW_DIR)/repair2.key
	$(call flow_run,second repair on the routed database,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) \
		DETAIL_ROUTE_DB=$(FLOW_DIR)/reroute/lpcb.odb DETAIL_ROUTE_LOG=$(FLOW_DIR)/reroute/detailed_route.log \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/repair_routed.tcl)

$(FLOW_DIR)/reroute2.key: $(FLOW_DIR)/repair2/lpcb.odb FORCE
	$(call flow_key,$< flow/reroute.tcl flow/routed_procs.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/reroute2/lpcb.odb: $(FLOW_DIR)/reroute2.key
	$(call reroute_run,$(FLOW_DIR)/repair2/lpcb.odb,$@,)

# a third round on the routed layout of the second
$(FLOW_DIR)/repair3.key: $(FLOW_DIR)/reroute2/lpcb.odb FORCE
	$(call flow_key,$< flow/repair_routed.tcl flow/routed_procs.tcl flow/tree.tcl flow/clock_slew.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/repair3/lpcb.odb: $(FLOW_DIR)/repair3.key
	$(call flow_run,third repair on the routed database,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) \
		DETAIL_ROUTE_DB=$(FLOW_DIR)/reroute2/lpcb.odb DETAIL_ROUTE_LOG=$(FLOW_DIR)/reroute2/detailed_route.log \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/repair_routed.tcl)

$(FLOW_DIR)/reroute3.key: $(FLOW_DIR)/repair3/lpcb.odb FORCE
	$(call flow_key,$< flow/reroute.tcl flow/routed_procs.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/reroute3/lpcb.odb: $(FLOW_DIR)/reroute3.key
	$(call reroute_run,$(FLOW_DIR)/repair3/lpcb.odb,$@,)

# a fourth round on the routed layout of the third
$(FLOW_DIR)/repair4.key: $(FLOW_DIR)/reroute3/lpcb.odb FORCE
	$(call flow_key,$< flow/repair_routed.tcl flow/routed_procs.tcl flow/tree.tcl flow/clock_slew.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/repair4/lpcb.odb: $(FLOW_DIR)/repair4.key
	$(call flow_run,fourth repair on the routed database,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) \
		DETAIL_ROUTE_DB=$(FLOW_DIR)/reroute3/lpcb.odb DETAIL_ROUTE_LOG=$(FLOW_DIR)/reroute3/detailed_route.log \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/repair_routed.tcl)

$(FLOW_DIR)/reroute4.key: $(FLOW_DIR)/repair4/lpcb.odb FORCE
	$(call flow_key,$< flow/reroute.tcl flow/routed_procs.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/reroute4/lpcb.odb: $(FLOW_DIR)/reroute4.key
	$(call reroute_run,$(FLOW_DIR)/repair4/lpcb.odb,$@,)

$(FLOW_DIR)/final.key: $(FLOW_DIR)/reroute4/lpcb.odb FORCE
	$(call flow_key,$< flow/final.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(FLOW_DIR)/final/lpcb.odb: $(FLOW_DIR)/final.key
	$(call flow_run,final views,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) DETAIL_ROUTE_DB=$(FLOW_DIR)/reroute4/lpcb.odb \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/final.tcl)

# the macros have no layout, so they stay empty cells in the GDS
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
FLOW_GDS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# GDS of a final folder, streamed from its DEF
define write_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
		--output $(1)/lpcb.lyt --lef-files $(FLOW_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=lpcb -rd in_def=$(1)/lpcb.def \
		-rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd out_file=$(1)/partial.gds -rd tech_file=$(1)/lpcb.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	mv $(1)/partial.gds $(1)/lpcb.gds
endef

$(FLOW_DIR)/final/lpcb.gds: $(FLOW_DIR)/final/lpcb.odb
	$(call write_gds,$(FLOW_DIR)/final)

# floorplan and scan targets, on the latest placed database (CHECK_DB overrides)
CHECK_DB ?= $(FLOW_DIR)/gplace/lpcb.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit flow/check_floorplan.tcl

flow-ci: gplace check-floorplan

flow-clean:
	rm -rf $(FLOW_DIR)/synth* $(FLOW_DIR)/floorplan* $(FLOW_DIR)/gplace* $(FLOW_DIR)/place* $(FLOW_DIR)/cts* $(FLOW_DIR)/groute* \
		$(FLOW_DIR)/droute* $(FLOW_DIR)/repair* $(FLOW_DIR)/reroute* $(FLOW_DIR)/final*
