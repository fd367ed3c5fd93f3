# Kumasi-TSQ release 4.2: release 4.1 with three RTL faults mended, laid out afresh in the compact die

.PHONY: mends-sources check-mends-sources

# Release 4.1's sources with release 4.2's own patches on top, in their own folder: the RTL mends
# first, then the bench cases that fail on release 4.1
MENDS_PATCHES := $(sort $(wildcard mends/*.patch))

$(MENDS_SRC)/files.f: $(CORRECTIONS_SRC)/files.f $(shell cat $(CORRECTIONS_SRC)/files.f 2>/dev/null) \
		$(wildcard $(CORRECTIONS_SRC)/tb/*.sv) $(wildcard $(CORRECTIONS_SRC)/model/*.py) $(MENDS_PATCHES) \
		mends/mends.mk
	$(MAKE) --no-print-directory check-corrections-sources
	@echo "mends: release 4.1's sources with $(MENDS_PATCHES) in $(MENDS_SRC)"
	@rm -rf $(MENDS_SRC) && mkdir -p $(MENDS_SRC)
	@cp -r $(CORRECTIONS_SRC)/rtl $(CORRECTIONS_SRC)/tb $(CORRECTIONS_SRC)/model $(MENDS_SRC)/
	@for patch in $(MENDS_PATCHES); do patch -s -d $(MENDS_SRC) -p1 --batch < $$patch || exit 1; done
	@cd $(MENDS_SRC) && find rtl tb model -type f | LC_ALL=C sort | xargs sha256sum > sources.sha256
	@sed 's|^$(CORRECTIONS_SRC)/rtl/|$(MENDS_SRC)/rtl/|' $(CORRECTIONS_SRC)/files.f > $@

mends-sources: $(MENDS_SRC)/files.f

# The copy is made only when a patch or release 4.1's sources change, so an edit of the copy itself
# would go unseen by make. Hold it to the checksums taken when it was made.
check-mends-sources: $(MENDS_SRC)/files.f
	@cd $(MENDS_SRC) && sha256sum --check --quiet --strict sources.sha256 \
		|| { echo "mends: FAIL, $(MENDS_SRC) was edited after it was made; remove it and build again"; exit 1; }

# Release 4.2 takes release 4.1's synthesis settings, bench checks and floorplan check
ifeq ($(RELEASE),4.2)
$(SYNTH_DIR)/kumasi_tsq.v: tools/synth_1000.tcl | check-mends-sources
BENCH_CHECKS += tag-watch read-watch port-reset-watch
READ_WATCH_SRC := $(MENDS_SRC)
PORT_DOC_DIR := $(BUILD_DIR)/$(MENDS_RUN)/port_timing_doc
FLOORPLAN_CHECK_FLAGS = --config grade_1000/flow.tcl --config compact/flow.tcl --order-as compact/pins.def \
	$(if $(wildcard $(BUILD_DIR)/$(LOW_POWER_RUN)/final/kumasi_tsq.def),--order-as $(BUILD_DIR)/$(LOW_POWER_RUN)/final/kumasi_tsq.def)
endif

# Sign-off of release 4.2: release 4.0 rebuilt for the frozen table, release 4.2's layout from its
# own synthesis, the sign-off command, and every report and check of release 4.1
.PHONY: signoff-4.2
MENDS_FINAL = $(BUILD_DIR)/$(RUN)/final
signoff-4.2: RUN := $(if $(filter command line,$(origin RUN)),$(RUN),$(MENDS_RUN))
signoff-4.2:
	$(MAKE) --no-print-directory low-power-base
	$(MAKE) --no-print-directory final views picture RUN=$(RUN) RELEASE=4.2
	@failed=""; \
	$(MAKE) --no-print-directory check-low-power-base || failed="$$failed check-low-power-base"; \
	signoff run $(SIGNOFF_CONFIG.4.2) -D run=$(RUN) --out $(BUILD_DIR)/signoff-$(RUN) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb clock-report RUN=$(RUN) RELEASE=4.2 \
		|| failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb hold-report RUN=$(RUN) RELEASE=4.2 \
		|| failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/place.odb check-floorplan RUN=$(RUN) RELEASE=4.2 \
		FLOORPLAN_CHECK_DEF=$(MENDS_FINAL)/kumasi_tsq.def || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory own-checks RELEASE=4.2 CHECK_NETLIST=$(MENDS_FINAL)/kumasi_tsq.v \
		CHECK_DEF=$(MENDS_FINAL)/kumasi_tsq.def || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory bench-checks RELEASE=4.2 || failed="$$failed bench-checks"; \
	$(MAKE) --no-print-directory check-exceptions RELEASE=4.2 || failed="$$failed check-exceptions"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb port-timing RUN=$(RUN) RELEASE=4.2 \
		PORT_SPEF_DIR=$(BUILD_DIR)/signoff-$(RUN)/parasitics || failed="$$failed port-timing"; \
	$(MAKE) --no-print-directory port-compare RUN=$(RUN) RELEASE=4.2 PORT_SIGNOFF_DIR=$(BUILD_DIR)/signoff-$(RUN) \
		|| failed="$$failed port-compare"; \
	$(MAKE) --no-print-directory handoff RUN=$(RUN) RELEASE=4.2 || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff-check RUN=$(RUN) RELEASE=4.2 || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, release 4.2: release 4.0 rebuilt and held to its hash, sign-off command with the frozen table and faults, clock and hold reports, floorplan check, own checks, bench checks with the read, tag and port reset watches, exception list, port timing against sign-off, hand-off set and its check"
