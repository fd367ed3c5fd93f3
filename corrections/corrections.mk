# Kumasi-TSQ release 4.1: release 4.0 with five RTL faults mended, laid out afresh in the compact die

.PHONY: corrections-sources check-corrections-sources

# Release 4.0's sources with release 4.1's own patches on top, in their own folder: the RTL mends
# first, then the bench cases that fail on release 4.0
CORRECTIONS_PATCHES := $(sort $(wildcard corrections/*.patch))

$(CORRECTIONS_SRC)/files.f: $(LOW_POWER_SRC)/files.f $(shell cat $(LOW_POWER_SRC)/files.f 2>/dev/null) \
		$(wildcard $(LOW_POWER_SRC)/tb/*.sv) $(wildcard $(LOW_POWER_SRC)/model/*.py) $(CORRECTIONS_PATCHES) \
		corrections/corrections.mk
	$(MAKE) --no-print-directory check-low-power-sources
	@echo "corrections: release 4.0's sources with $(CORRECTIONS_PATCHES) in $(CORRECTIONS_SRC)"
	@rm -rf $(CORRECTIONS_SRC) && mkdir -p $(CORRECTIONS_SRC)
	@cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb $(LOW_POWER_SRC)/model $(CORRECTIONS_SRC)/
	@for patch in $(CORRECTIONS_PATCHES); do patch -s -d $(CORRECTIONS_SRC) -p1 --batch < $$patch || exit 1; done
	@cd $(CORRECTIONS_SRC) && find rtl tb model -type f | LC_ALL=C sort | xargs sha256sum > sources.sha256
	@sed 's|^$(LOW_POWER_SRC)/rtl/|$(CORRECTIONS_SRC)/rtl/|' $(LOW_POWER_SRC)/files.f > $@

corrections-sources: $(CORRECTIONS_SRC)/files.f

# The copy is made only when a patch or release 4.0's sources change, so an edit of the copy itself
# would go unseen by make. Hold it to the checksums taken when it was made.
check-corrections-sources: $(CORRECTIONS_SRC)/files.f
	@cd $(CORRECTIONS_SRC) && sha256sum --check --quiet --strict sources.sha256 \
		|| { echo "corrections: FAIL, $(CORRECTIONS_SRC) was edited after it was made; remove it and build again"; exit 1; }

ifeq ($(RELEASE),4.1)
$(SYNTH_DIR)/kumasi_tsq.v: tools/synth_1000.tcl | check-corrections-sources
BENCH_CHECKS += tag-watch read-watch
READ_WATCH_SRC := $(CORRECTIONS_SRC)
PORT_DOC_DIR := $(BUILD_DIR)/$(CORRECTIONS_RUN)/port_timing_doc
endif

-include corrections/bench.mk

# The floorplan check holds the compact settings and release 4.0's pin edges and order
ifeq ($(RELEASE),4.1)
FLOORPLAN_CHECK_FLAGS = --config grade_1000/flow.tcl --config compact/flow.tcl --order-as compact/pins.def \
	$(if $(wildcard $(BUILD_DIR)/$(LOW_POWER_RUN)/final/kumasi_tsq.def),--order-as $(BUILD_DIR)/$(LOW_POWER_RUN)/final/kumasi_tsq.def)
endif

# Release 4.0's routed layout, which the frozen table of release 4.1 reads, held to its hash
.PHONY: low-power-base check-low-power-base
low-power-base:
	$(MAKE) --no-print-directory final RUN=$(LOW_POWER_RUN) RELEASE=4.0

check-low-power-base:
	@echo "check-low-power-base: $(BUILD_DIR)/$(LOW_POWER_RUN)/final/kumasi_tsq.def against corrections/release_4_0.sha256"
	@cd $(BUILD_DIR)/$(LOW_POWER_RUN)/final && sha256sum --check --strict $(CURDIR)/corrections/release_4_0.sha256

# Sign-off of release 4.1: release 4.0 rebuilt for the frozen table, release 4.1's layout from its
# own synthesis, the sign-off command, every report and check of release 4.0 that applies to a new
# layout, and the power report beside release 4.0
.PHONY: signoff-4.1
CORRECTIONS_FINAL = $(BUILD_DIR)/$(RUN)/final
signoff-4.1: RUN := $(if $(filter command line,$(origin RUN)),$(RUN),$(CORRECTIONS_RUN))
signoff-4.1:
	$(MAKE) --no-print-directory low-power-base
	$(MAKE) --no-print-directory final views picture RUN=$(RUN) RELEASE=4.1
	@failed=""; \
	$(MAKE) --no-print-directory check-low-power-base || failed="$$failed check-low-power-base"; \
	signoff run $(SIGNOFF_CONFIG.4.1) -D run=$(RUN) --out $(BUILD_DIR)/signoff-$(RUN) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb clock-report RUN=$(RUN) RELEASE=4.1 \
		|| failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb hold-report RUN=$(RUN) RELEASE=4.1 \
		|| failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/place.odb check-floorplan RUN=$(RUN) RELEASE=4.1 \
		FLOORPLAN_CHECK_DEF=$(CORRECTIONS_FINAL)/kumasi_tsq.def || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory own-checks RELEASE=4.1 CHECK_NETLIST=$(CORRECTIONS_FINAL)/kumasi_tsq.v \
		CHECK_DEF=$(CORRECTIONS_FINAL)/kumasi_tsq.def || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory bench-checks RELEASE=4.1 || failed="$$failed bench-checks"; \
	$(MAKE) --no-print-directory check-exceptions RELEASE=4.1 || failed="$$failed check-exceptions"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb port-timing RUN=$(RUN) RELEASE=4.1 \
		PORT_SPEF_DIR=$(BUILD_DIR)/signoff-$(RUN)/parasitics || failed="$$failed port-timing"; \
	$(MAKE) --no-print-directory port-compare RUN=$(RUN) RELEASE=4.1 PORT_SIGNOFF_DIR=$(BUILD_DIR)/signoff-$(RUN) \
		|| failed="$$failed port-compare"; \
	$(MAKE) --no-print-directory handoff RUN=$(RUN) RELEASE=4.1 || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff-check RUN=$(RUN) RELEASE=4.1 || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, release 4.1: release 4.0 rebuilt and held to its hash, sign-off command with the frozen table and faults, clock and hold reports, floorplan check, own checks, bench checks with the read watch, exception list, port timing against sign-off, hand-off set and its check"
