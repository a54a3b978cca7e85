VIEWS_VERSION ?= frozen
ifeq ($(VIEWS_VERSION),eco)
VIEWS_FINAL ?= build/eco/flow/final
else
VIEWS_FINAL ?= $(FLOW_DIR)/final
endif
VIEWS_ODB ?= $(VIEWS_FINAL)/lpcb.odb
VIEWS_GDS ?= $(VIEWS_FINAL)/lpcb.gds
VIEWS_SPEF ?= $(VIEWS_FINAL)/lpcb.spef
VIEWS_DIR := build/views/$(VIEWS_VERSION)
PYTHON_EXE ?= python3

VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) FLOW_THREADS=$(FLOW_THREADS)
VIEWS_OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit

define views_step
	@echo "views: $(1), log in $(VIEWS_DIR)/work/$(2).log"
	@$(VIEWS_ENV) $(3) > $(VIEWS_DIR)/work/$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/work/$(2).log; exit 1; }
endef

.PHONY: views

# hand-off views of one final database, each read back by the tool that consumes it;
# the database is not rebuilt here, so run the flow or the ECO first
views:
	@for input in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SPEF); do \
	  test -f $$input || { echo "views: $$input is missing, build the $(VIEWS_VERSION) database first"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work

	cp $(VIEWS_GDS) $(VIEWS_DIR)/lpcb.gds
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/lpcb_slow.spef
	ln -f $(VIEWS_DIR)/lpcb_slow.spef $(VIEWS_DIR)/lpcb_fast.spef
	ln -f $(VIEWS_DIR)/lpcb_slow.spef $(VIEWS_DIR)/lpcb_typical.spef

	$(call views_step,netlists and abstract,abstract,$(VIEWS_OPENROAD) views/abstract.tcl)
	$(call views_step,func constraints,constraints_func,VIEWS_MODE=func $(VIEWS_OPENROAD) views/constraints.tcl)
	$(call views_step,shift constraints,constraints_shift,VIEWS_MODE=shift $(VIEWS_OPENROAD) views/constraints.tcl)
	$(call views_step,slow timing model,model_slow,VIEWS_CORNER=slow $(VIEWS_OPENROAD) views/model.tcl)
	$(call views_step,fast timing model,model_fast,VIEWS_CORNER=fast $(VIEWS_OPENROAD) views/model.tcl)

	@echo "views: read-back, report in $(VIEWS_DIR)/read_back.rpt"
	@status=0; \
	for part in gds block power func shift; do \
	  case $$part in \
	    gds) command="$(PYTHON_EXE) views/read_gds.py $(VIEWS_DIR)" ;; \
	    block) command="$(VIEWS_OPENROAD) views/read_back.tcl" ;; \
	    power) command="$(VIEWS_OPENROAD) views/read_back_power.tcl" ;; \
	    *) command="env VIEWS_MODE=$$part $(VIEWS_OPENROAD) views/read_back_netlist.tcl" ;; \
	  esac; \
	  $(VIEWS_ENV) $$command > $(VIEWS_DIR)/work/read_back_$$part.log 2>&1 || { status=1; \
	    echo "FAIL read-back of $$part ended with an error, see $(VIEWS_DIR)/work/read_back_$$part.log" \
	      >> $(VIEWS_DIR)/work/read_back_$$part.rpt; }; \
	  cat $(VIEWS_DIR)/work/read_back_$$part.rpt; \
	done > $(VIEWS_DIR)/read_back.rpt; \
	cat $(VIEWS_DIR)/read_back.rpt; \
	if grep -q '^FAIL' $(VIEWS_DIR)/read_back.rpt; then status=1; fi; \
	if [ $$status -ne 0 ]; then echo "views: read-back failed"; else echo "views: $(VIEWS_VERSION) written and read back"; fi; \
	exit $$status
