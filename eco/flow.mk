ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_START_DB ?= $(FLOW_DIR)/final/lpcb.odb
ECO_START_LOG ?= $(FLOW_DIR)/reroute4/detailed_route.log

.PHONY: eco-flow eco-final

eco-flow: $(ECO_FLOW_DIR)/reroute2/lpcb.odb
eco-final: $(ECO_FLOW_DIR)/final/lpcb.gds

# the generated edits on the closed routed database and a repair kept to the
# edit (flow/repair_routed.tcl with ECO_EDIT_TCL), then detailed routing of
# the whole die from its wires, fill and extraction (flow/reroute.tcl)
$(ECO_FLOW_DIR)/repair.key: $(ECO_START_DB) $(ECO_EDIT_TCL) FORCE
	$(call flow_key,$< $(ECO_EDIT_TCL) $(dir $(ECO_EDIT_TCL))registers.txt eco/edit_procs.tcl flow/repair_routed.tcl \
		flow/routed_procs.tcl flow/tree.tcl flow/clock_slew.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(ECO_FLOW_DIR)/repair/lpcb.odb: $(ECO_FLOW_DIR)/repair.key
	$(call flow_run,functional ECO on the routed database,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) \
		DETAIL_ROUTE_DB=$(ECO_START_DB) DETAIL_ROUTE_LOG=$(ECO_START_LOG) ECO_EDIT_TCL=$(ECO_EDIT_TCL) \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/repair_routed.tcl)

$(ECO_FLOW_DIR)/reroute.key: $(ECO_FLOW_DIR)/repair/lpcb.odb FORCE
	$(call flow_key,$< flow/reroute.tcl flow/routed_procs.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(ECO_FLOW_DIR)/reroute/lpcb.odb: $(ECO_FLOW_DIR)/reroute.key
	$(call reroute_run,$(ECO_FLOW_DIR)/repair/lpcb.odb,$@,ECO_EDIT_TCL=$(ECO_EDIT_TCL))

# a second round, the frozen flow's repair (electrical, hold and SLVT) on the
# routed ECO layout, without named edits, for what the edit's rerouting left
$(ECO_FLOW_DIR)/repair2.key: $(ECO_FLOW_DIR)/reroute/lpcb.odb FORCE
	$(call flow_key,$< flow/repair_routed.tcl flow/routed_procs.tcl flow/tree.tcl flow/clock_slew.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(ECO_FLOW_DIR)/repair2/lpcb.odb: $(ECO_FLOW_DIR)/repair2.key
	$(call flow_run,second ECO repair on the routed database,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) \
		DETAIL_ROUTE_DB=$(ECO_FLOW_DIR)/reroute/lpcb.odb DETAIL_ROUTE_LOG=$(ECO_FLOW_DIR)/reroute/detailed_route.log \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/repair_routed.tcl)

$(ECO_FLOW_DIR)/reroute2.key: $(ECO_FLOW_DIR)/repair2/lpcb.odb FORCE
	$(call flow_key,$< flow/reroute.tcl flow/routed_procs.tcl flow/extract.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(ECO_FLOW_DIR)/reroute2/lpcb.odb: $(ECO_FLOW_DIR)/reroute2.key
	$(call reroute_run,$(ECO_FLOW_DIR)/repair2/lpcb.odb,$@,ECO_EDIT_TCL=$(ECO_EDIT_TCL))

$(ECO_FLOW_DIR)/final.key: $(ECO_FLOW_DIR)/reroute2/lpcb.odb FORCE
	$(call flow_key,$< flow/final.tcl $(FLOW_SDC) $(FLOW_COMMON))

$(ECO_FLOW_DIR)/final/lpcb.odb: $(ECO_FLOW_DIR)/final.key
	$(call flow_run,ECO final views,$@,FLOW_THREADS=$(FLOW_THREADS) STAGE_DIR=$(dir $@) DETAIL_ROUTE_DB=$(ECO_FLOW_DIR)/reroute2/lpcb.odb \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/final.tcl)

$(ECO_FLOW_DIR)/final/lpcb.gds: $(ECO_FLOW_DIR)/final/lpcb.odb
	$(call write_gds,$(ECO_FLOW_DIR)/final)
