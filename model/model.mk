# Kumasi-TSQ models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
RUMUR_FLAGS := --deadlock-detection stuck
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_PYTHON ?= $(firstword $(foreach python,python3 /usr/bin/python3,\
	$(shell $(python) -c 'import pytest' >/dev/null 2>&1 && echo $(python))))

.PHONY: model model-test model-check model-variants model-vectors model-rumur

# run the reference model tests
model-test:
	@if [ -z "$(MODEL_PYTHON)" ]; then \
		echo "model: no python3 with pytest found (install python3-pytest)"; exit 1; fi
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -v -p no:cacheprovider $(MODEL_DIR)/test_model.py

# rewrite tests/cases/*.hex
model-vectors:
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_vectors.py

# check the tools before any run
model-rumur:
	@command -v rumur >/dev/null || { echo "model: rumur not found (install the rumur package)"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Build and run one checker. The first argument names the run, the second
# gives the model, the third the constant edits (NAME=VALUE), and the fourth
# is empty for a run that must pass or holds the message that it must fail
# with. Runs that must fail use one thread, so that the search order and the
# counterexample are the same every time.
define model_run
	@echo "model: $(1): generating from $(2) $(3)"
	sed -e '' $(foreach edit,$(3),-e 's/^  $(word 1,$(subst =, ,$(edit))): .*;/  $(word 1,$(subst =, ,$(edit))): $(word 2,$(subst =, ,$(edit)));/') \
		$(2) > $(MODEL_BUILD)/$(1).m
	@for edit in $(3); do grep -q "^  $${edit%%=*}: $${edit#*=};" $(MODEL_BUILD)/$(1).m \
		|| { echo "model: $(1): constant $${edit%%=*} not found in $(2)"; exit 1; }; done
	rumur $(RUMUR_FLAGS) --threads $(if $(4),1,4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1): checking, limit $(MODEL_TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	elapsed=$$(($$(date +%s) - start)); \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/model: $(1): /'; \
	if [ $$status -eq 124 ]; then echo "model: $(1): TIMED OUT after $$elapsed s"; exit 1; fi; \
	if [ -z "$(4)" ]; then \
		if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
			grep -A3 "error trace for" $(MODEL_BUILD)/$(1).log; \
			echo "model: $(1): FAILED (exit $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
		echo "model: $(1): passed in $$elapsed s"; \
	else \
		if [ $$status -eq 0 ] || ! grep -q "$(4)" $(MODEL_BUILD)/$(1).log; then \
			echo "model: $(1): FAILED, expected the counterexample \"$(4)\" (exit $$status)"; exit 1; fi; \
		echo "model: $(1): counterexample \"$(4)\" found as expected in $$elapsed s"; \
	fi
endef

LINK_MODEL := $(MODEL_DIR)/murphi/link_protocol.m
MATCHER_MODEL := $(MODEL_DIR)/murphi/matcher_pipeline.m
LINK_SMALL := NUM_TAGS=1 MSG_SLOTS=2 NUM_PACKETS=3 RESETS=0

# check both models as written
define model_checks
	$(call model_run,link_protocol,$(LINK_MODEL),,)
	$(call model_run,matcher_pipeline,$(MATCHER_MODEL),,)
	$(call model_run,matcher_two_answers,$(MATCHER_MODEL),MSG_SLOTS=2 SLIPS=0 CHECK_LIVENESS=false,)
endef

# Break one rule in each variant and expect its counterexample, so that
# every property is seen to fail.
define model_variant_checks
	$(call model_run,link_duplicates,$(LINK_MODEL),$(LINK_SMALL) DUPLICATE_ANSWERS=true,answer taken by another packet)
	$(call model_run,link_no_quarantine,$(LINK_MODEL),$(LINK_SMALL) QUARANTINE=false,answer taken by another packet)
	$(call model_run,link_gen2,$(LINK_MODEL),$(LINK_SMALL) GEN_COUNT=4,answer taken for the other search)
	$(call model_run,link_short_drain,$(LINK_MODEL),NUM_TAGS=1 MSG_SLOTS=2 NUM_PACKETS=3 RESET_DRAIN=2,answer taken by another packet)
	$(call model_run,matcher_forward1,$(MATCHER_MODEL),FORWARD_CYCLES=1 CHECK_LIVENESS=false,answer taken from an earlier send)
	$(call model_run,matcher_no_snoop,$(MATCHER_MODEL),SNOOP_SWEEP=false CHECK_LIVENESS=false,request sent with the wrong key)
	$(call model_run,matcher_no_repeat,$(MATCHER_MODEL),REPEAT_READ_IN_HOLD=false CHECK_LIVENESS=false,tag context read data lost)
endef

# run the checks one after another, to stay within four threads
model: model-rumur
	$(model_checks)
	$(model_variant_checks)

model-check: model-rumur
	$(model_checks)

model-variants: model-rumur
	$(model_variant_checks)
