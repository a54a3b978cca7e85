RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_DIR := build/model
MODEL_SOURCE := model
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11 -pthread
MODEL_LIMIT := 300

message_variants := 1 2 3 4 5 6 7 8 9
pipeline_variants := 1 2 3 4 5 6 7 8
eco_message_variants := 10 11 12

ECO_MODEL_ARGS := MODEL_SOURCE=$(ECO_SOURCE)/model MODEL_DIR=$(ECO_DIR)/model

# $(1) model name, $(2) variant, $(3) deadlock detection
define model_run
	mkdir -p $(MODEL_DIR)
	sed 's/^  VARIANT: 0;/  VARIANT: $(2);/' $(MODEL_SOURCE)/$(1).m > $(MODEL_DIR)/$(1)_$(2).m
	grep -q '^  VARIANT: $(2);' $(MODEL_DIR)/$(1)_$(2).m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(3) --colour off \
	  --output $(MODEL_DIR)/$(1)_$(2).c $(MODEL_DIR)/$(1)_$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1)_$(2) $(MODEL_DIR)/$(1)_$(2).c
endef

.PHONY: model model-faults model-eco model-eco-faults

model:
	$(call model_run,messages,0,stuck)
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/messages_0 > $(MODEL_DIR)/messages_0.log
	grep -E 'No error found|states, ' $(MODEL_DIR)/messages_0.log
	$(call model_run,pipeline,0,off)
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/pipeline_0 > $(MODEL_DIR)/pipeline_0.log
	grep -E 'No error found|states, ' $(MODEL_DIR)/pipeline_0.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-eco

# message model with the partial-write credit rule of the ECO version
model-eco: $(ECO_SOURCE)/.applied
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variant-pass MODEL=messages VARIANT=0 DEADLOCK=stuck $(ECO_MODEL_ARGS)

# every variant must stop with an error trace
model-faults:
	set -e; for variant in $(message_variants); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variant MODEL=messages VARIANT=$$variant DEADLOCK=stuck; \
	done
	set -e; for variant in $(pipeline_variants); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variant MODEL=pipeline VARIANT=$$variant DEADLOCK=off; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-eco-faults

model-eco-faults: $(ECO_SOURCE)/.applied
	set -e; for variant in $(eco_message_variants); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variant MODEL=messages VARIANT=$$variant DEADLOCK=stuck $(ECO_MODEL_ARGS); \
	done

.PHONY: model-variant
model-variant:
	$(call model_run,$(MODEL),$(VARIANT),$(DEADLOCK))
	status=0; timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(MODEL)_$(VARIANT) \
	  > $(MODEL_DIR)/$(MODEL)_$(VARIANT).log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error trace for' $(MODEL_DIR)/$(MODEL)_$(VARIANT).log; then \
	  echo "$(MODEL) variant $(VARIANT): no error reported (exit $$status)"; exit 1; \
	fi; \
	echo "$(MODEL) variant $(VARIANT): $$(grep -A2 'error trace for' $(MODEL_DIR)/$(MODEL)_$(VARIANT).log | tail -1)"

.PHONY: model-variant-pass
model-variant-pass:
	$(call model_run,$(MODEL),$(VARIANT),$(DEADLOCK))
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(MODEL)_$(VARIANT) > $(MODEL_DIR)/$(MODEL)_$(VARIANT).log
	grep -E 'No error found|states, ' $(MODEL_DIR)/$(MODEL)_$(VARIANT).log
