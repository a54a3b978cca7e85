ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/lpcb.v
ECO_EDIT_DIR := $(ECO_DIR)/edit
ECO_EDIT_TCL := $(ECO_EDIT_DIR)/edit.tcl
ECO_CHECK_DIR := $(ECO_DIR)/check
ECO_NETLIST_TOOLS := eco/netlist.py eco/cone.py

# the frozen netlist, and a placed database with spares for the check
FROZEN_NETLIST ?= build/flow/synth/lpcb.v
ECO_PLACE_DB ?= build/flow/place/lpcb.odb
ECO_THREADS ?= 2

.PHONY: eco-synth eco-edit eco-edit-check

eco-synth: $(ECO_NETLIST)
eco-edit: $(ECO_EDIT_TCL)
eco-edit-check: $(ECO_CHECK_DIR)/equiv.log

# patched RTL through the frozen flow's own synthesis script and settings
$(ECO_NETLIST): $(ECO_SOURCE)/.applied flow/synth.tcl flow/platform.tcl
	$(call flow_run,ECO synthesis,$@,TMPDIR=/tmp SYNTH_DIR=$(dir $@) \
		RTL_FILES="$(addprefix $(ECO_SOURCE)/,$(FLOW_RTL))" MERGE_LINES=$(MERGE_LINES) yosys -c flow/synth.tcl)

# changed registers, their cones and the edit script
$(ECO_EDIT_TCL): $(ECO_NETLIST) $(FROZEN_NETLIST) $(ECO_NETLIST_TOOLS) flow/spares.tcl
	@mkdir -p $(@D)
	python3 eco/cone.py --frozen $(FROZEN_NETLIST) --eco $(ECO_NETLIST) --spares flow/spares.tcl \
		--out $(@D) > $(@D)/cone.log 2>&1 || { tail -20 $(@D)/cone.log; exit 1; }
	@tail -12 $(@D)/cone.log

# the edits on a placed database, written back as a netlist
$(ECO_CHECK_DIR)/lpcb.v: $(ECO_EDIT_TCL) $(ECO_PLACE_DB) eco/apply_edit.tcl eco/edit_procs.tcl
	@mkdir -p $(@D)
	ECO_EDIT_TCL=$(ECO_EDIT_TCL) ECO_PLACE_DB=$(ECO_PLACE_DB) STAGE_DIR=$(@D)/ \
		openroad -no_init -threads $(ECO_THREADS) -exit eco/apply_edit.tcl > $(@D)/apply.log 2>&1 \
		|| { tail -30 $(@D)/apply.log; exit 1; }
	@grep '^eco: [0-9]* spares' $(@D)/apply.log

# every register and output of the edited netlist against the resynthesized one
$(ECO_CHECK_DIR)/equiv.log: $(ECO_CHECK_DIR)/lpcb.v $(ECO_NETLIST) eco/equiv.py eco/netlist.py
	python3 eco/equiv.py --all --edited $< --eco $(ECO_NETLIST) --registers $(ECO_EDIT_DIR)/registers.txt \
		--work $(@D) > $@.part 2>&1 || { tail -30 $@.part; mv $@.part $@.failed; exit 1; }
	mv $@.part $@
	@tail -3 $@
