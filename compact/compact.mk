# Kumasi-TSQ compact outline, release 3.0

.PHONY: compact-pins compact-pins-check signoff-3.0

# Release 2.0's pins moved onto the compact die. compact/pins.def is generated from release 2.0's
# final DEF and committed, so that the compact layout builds without release 2.0's layout.
COMPACT_PIN_SOURCE := $(BUILD_DIR)/$(GRADE_RUN)/final/kumasi_tsq.def
COMPACT_PIN_FLAGS := --def $(COMPACT_PIN_SOURCE) --die 177.12 263.52 --west-span 104 --east-span 100 --out compact/pins.def

compact-pins:
	python3 scripts/move_pins.py $(COMPACT_PIN_FLAGS)

compact-pins-check:
	python3 scripts/move_pins.py $(COMPACT_PIN_FLAGS) --check

# The floorplan check holds the compact settings and release 2.0's pin edges and order, from the
# committed pin file, and from release 2.0's DEF when it has been built
ifeq ($(RELEASE),3.0)
FLOORPLAN_CHECK_FLAGS = --config grade_1000/flow.tcl --config compact/flow.tcl --order-as compact/pins.def \
	$(if $(wildcard $(COMPACT_PIN_SOURCE)),--order-as $(COMPACT_PIN_SOURCE))
endif

# The compact outline runs release 2.0's RTL and testbench unchanged, so CI runs the testbench,
# coverage and mutants once, on release 2.0, and only the lock and design groups here
ifeq ($(RELEASE),3.0)
CI_SIGNOFF_GROUPS := lock,design
BENCH_CHECKS += tag-watch
PORT_DOC_DIR := doc/compact
endif

# Sign-off of release 3.0: releases 1.1 and 2.0 rebuilt for the frozen table and the pin checks,
# the compact layout from its own synthesis, the sign-off command, and every report and check of
# release 2.0
COMPACT_FINAL = $(BUILD_DIR)/$(RUN)/final
signoff-3.0: RUN := $(if $(filter command line,$(origin RUN)),$(RUN),$(COMPACT_RUN))
signoff-3.0:
	$(MAKE) --no-print-directory eco RELEASE=1.1
	$(MAKE) --no-print-directory final RUN=$(GRADE_RUN) RELEASE=2.0
	$(MAKE) --no-print-directory final views picture RUN=$(RUN) RELEASE=3.0
	@failed=""; \
	$(MAKE) --no-print-directory compact-pins-check RELEASE=3.0 || failed="$$failed compact-pins-check"; \
	signoff run $(SIGNOFF_CONFIG) -D run=$(RUN) --out $(BUILD_DIR)/signoff-$(RUN) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb clock-report RUN=$(RUN) RELEASE=3.0 \
		|| failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb hold-report RUN=$(RUN) RELEASE=3.0 \
		|| failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/place.odb check-floorplan RUN=$(RUN) RELEASE=3.0 \
		FLOORPLAN_CHECK_DEF=$(COMPACT_FINAL)/kumasi_tsq.def \
		|| failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory own-checks RELEASE=3.0 CHECK_NETLIST=$(COMPACT_FINAL)/kumasi_tsq.v CHECK_DEF=$(COMPACT_FINAL)/kumasi_tsq.def \
		|| failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory bench-checks RELEASE=3.0 || failed="$$failed bench-checks"; \
	$(MAKE) --no-print-directory check-exceptions RELEASE=3.0 || failed="$$failed check-exceptions"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb port-timing RUN=$(RUN) RELEASE=3.0 \
		PORT_SPEF_DIR=$(BUILD_DIR)/signoff-$(RUN)/parasitics || failed="$$failed port-timing"; \
	$(MAKE) --no-print-directory port-compare RUN=$(RUN) RELEASE=3.0 PORT_SIGNOFF_DIR=$(BUILD_DIR)/signoff-$(RUN) \
		|| failed="$$failed port-compare"; \
	$(MAKE) --no-print-directory handoff RUN=$(RUN) RELEASE=3.0 || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff-check RUN=$(RUN) RELEASE=3.0 || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, release 3.0: releases 1.1 and 2.0 rebuilt, compact pins against release 2.0, sign-off command with the frozen table, clock and hold reports, floorplan check, own checks, bench checks, exception list, port timing against sign-off, hand-off set and its check"
