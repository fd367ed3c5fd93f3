# Kumasi-TSQ release 4.0: power recovery of the compact block

.PHONY: low-power-sources check-low-power-sources

# Release 3.1's sources (rtl, tb and the reference model) with release 4.0's own patches on top, in
# their own folder. The patches live here, out of reach of the patch rules of releases 1.1 and 3.1;
# they apply in name order: RTL changes first, then the bench additions.
LOW_POWER_PATCHES := $(sort $(wildcard low_power/*.patch))

$(LOW_POWER_SRC)/files.f: $(COMPACT_ECO_SRC)/files.f $(shell cat $(COMPACT_ECO_SRC)/files.f 2>/dev/null) \
		$(wildcard $(COMPACT_ECO_SRC)/tb/*.sv) $(wildcard $(COMPACT_ECO_SRC)/model/*.py) $(LOW_POWER_PATCHES) \
		low_power/low_power.mk
	$(MAKE) --no-print-directory check-compact-eco-sources
	@echo "low-power: release 3.1's sources with $(LOW_POWER_PATCHES) in $(LOW_POWER_SRC)"
	@rm -rf $(LOW_POWER_SRC) && mkdir -p $(LOW_POWER_SRC)
	@cp -r $(COMPACT_ECO_SRC)/rtl $(COMPACT_ECO_SRC)/tb $(COMPACT_ECO_SRC)/model $(LOW_POWER_SRC)/
	@for patch in $(LOW_POWER_PATCHES); do patch -s -d $(LOW_POWER_SRC) -p1 --batch < $$patch || exit 1; done
	@cd $(LOW_POWER_SRC) && find rtl tb model -type f | LC_ALL=C sort | xargs sha256sum > sources.sha256
	@sed 's|^$(COMPACT_ECO_SRC)/rtl/|$(LOW_POWER_SRC)/rtl/|' $(COMPACT_ECO_SRC)/files.f > $@

low-power-sources: $(LOW_POWER_SRC)/files.f

# The copy is made only when a patch or release 3.1's sources change, so an edit of the copy itself
# would go unseen by make. Hold it to the checksums taken when it was made.
check-low-power-sources: $(LOW_POWER_SRC)/files.f
	@cd $(LOW_POWER_SRC) && sha256sum --check --quiet --strict sources.sha256 \
		|| { echo "low-power: FAIL, $(LOW_POWER_SRC) was edited after it was made; remove it and build again"; exit 1; }

ifeq ($(RELEASE),4.0)
$(SYNTH_DIR)/kumasi_tsq.v: | check-low-power-sources
endif

# Power analysis and the strict read data watch
include low_power/power.mk
include low_power/bench.mk

ifeq ($(RELEASE),4.0)
BENCH_CHECKS += tag-watch read-watch
PORT_DOC_DIR := $(BUILD_DIR)/$(LOW_POWER_RUN)/port_timing_doc
endif

# The floorplan check holds the compact settings and release 3.1's pin edges and order
ifeq ($(RELEASE),4.0)
FLOORPLAN_CHECK_FLAGS = --config grade_1000/flow.tcl --config compact/flow.tcl --order-as compact/pins.def \
	$(if $(wildcard $(BUILD_DIR)/$(COMPACT_ECO_RUN)/final/kumasi_tsq.def),--order-as $(BUILD_DIR)/$(COMPACT_ECO_RUN)/final/kumasi_tsq.def)
endif

# Release 3.1's power for the report beside release 4.0, from sign-off's power group on release
# 3.1's routed layout, in a folder of its own
LOW_POWER_BEFORE := $(BUILD_DIR)/signoff-power-$(COMPACT_ECO_RUN)

.PHONY: power-before
power-before:
	signoff run $(SIGNOFF_CONFIG.3.1) -D run=$(COMPACT_ECO_RUN) --only power --out $(LOW_POWER_BEFORE)

# Sign-off of release 4.0: releases 3.0 and 3.1 rebuilt for the frozen table, release 4.0's layout
# from its own synthesis, the sign-off command, every report and check of release 3.1 that applies
# to a new layout, and the power report beside release 3.1
.PHONY: signoff-4.0
LOW_POWER_FINAL = $(BUILD_DIR)/$(RUN)/final
signoff-4.0: RUN := $(if $(filter command line,$(origin RUN)),$(RUN),$(LOW_POWER_RUN))
signoff-4.0:
	$(MAKE) --no-print-directory compact-eco
	$(MAKE) --no-print-directory final views picture RUN=$(RUN) RELEASE=4.0
	@failed=""; \
	$(MAKE) --no-print-directory check-compact-base || failed="$$failed check-compact-base"; \
	signoff run $(SIGNOFF_CONFIG.4.0) -D run=$(RUN) --out $(BUILD_DIR)/signoff-$(RUN) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb clock-report RUN=$(RUN) RELEASE=4.0 \
		|| failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb hold-report RUN=$(RUN) RELEASE=4.0 \
		|| failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/place.odb check-floorplan RUN=$(RUN) RELEASE=4.0 \
		FLOORPLAN_CHECK_DEF=$(LOW_POWER_FINAL)/kumasi_tsq.def || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory own-checks RELEASE=4.0 CHECK_NETLIST=$(LOW_POWER_FINAL)/kumasi_tsq.v \
		CHECK_DEF=$(LOW_POWER_FINAL)/kumasi_tsq.def || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory bench-checks RELEASE=4.0 || failed="$$failed bench-checks"; \
	$(MAKE) --no-print-directory check-exceptions RELEASE=4.0 || failed="$$failed check-exceptions"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb port-timing RUN=$(RUN) RELEASE=4.0 \
		PORT_SPEF_DIR=$(BUILD_DIR)/signoff-$(RUN)/parasitics || failed="$$failed port-timing"; \
	$(MAKE) --no-print-directory port-compare RUN=$(RUN) RELEASE=4.0 PORT_SIGNOFF_DIR=$(BUILD_DIR)/signoff-$(RUN) \
		|| failed="$$failed port-compare"; \
	$(MAKE) --no-print-directory handoff RUN=$(RUN) RELEASE=4.0 || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff-check RUN=$(RUN) RELEASE=4.0 || failed="$$failed handoff-check"; \
	$(MAKE) --no-print-directory power-before RELEASE=4.0 || failed="$$failed power-before"; \
	for release in 3.1 4.0; do \
		$(MAKE) --no-print-directory power-model-effect RELEASE=4.0 EFFECT_RELEASE=$$release \
			POWER_SIGNOFF.3.1=$(LOW_POWER_BEFORE) POWER_SIGNOFF.4.0=$(BUILD_DIR)/signoff-$(RUN) \
			POWER_FINAL.4.0=$(LOW_POWER_FINAL) || failed="$$failed power-model-effect-$$release"; \
	done; \
	$(MAKE) --no-print-directory power-report RELEASE=4.0 EFFECT_RELEASE=4.0 POWER_SIGNOFF.3.1=$(LOW_POWER_BEFORE) \
		POWER_SIGNOFF.4.0=$(BUILD_DIR)/signoff-$(RUN) POWER_FINAL.4.0=$(LOW_POWER_FINAL) || failed="$$failed power-report"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, release 4.0: releases 3.0 and 3.1 rebuilt and held to their hashes, sign-off command with the frozen table and faults, clock and hold reports, floorplan check, own checks, bench checks with the read watch, exception list, port timing against sign-off, hand-off set and its check, and the power report beside release 3.1"
