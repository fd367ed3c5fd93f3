# Kumasi-TSQ 1 GHz speed grade, release 2.0

.PHONY: grade-sources

# Release 1.1's patched sources, with the grade's own RTL patches on top of them (none yet)
GRADE_PATCHES := $(sort $(wildcard grade_1000/*.patch))

$(GRADE_SRC)/files.f: $(ECO_SRC)/files.f $(shell cat $(ECO_SRC)/files.f 2>/dev/null) $(GRADE_PATCHES) grade_1000/grade.mk
	@echo "grade: release 1.1's sources$(if $(GRADE_PATCHES), with $(GRADE_PATCHES),) in $(GRADE_SRC)"
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 --batch < $$patch || exit 1; done
	@sed 's|^$(ECO_SRC)/rtl/|$(GRADE_SRC)/rtl/|' $(ECO_SRC)/files.f > $@

grade-sources: $(GRADE_SRC)/files.f

# The pin stage copies release 1.1's pins, so that layout must be built first (make eco)
ifeq ($(RELEASE),2.0)
$(LAYOUT_DIR)/pins.odb: $(BUILD_DIR)/$(ECO_RUN)/final/kumasi_tsq.def
endif

# The 600 ns round trip of the grade's bound, 600 core cycles at 1 ns: results correct, full rate lost,
# and the rate recorded from its FIGURE line
ifeq ($(RELEASE),2.0)
BENCH_CHECKS += tag-watch
EXTRA_RUNS += "spread_limit +rtt_short=600 +rtt_long=600"
PORT_DOC_DIR := doc/grade_1000
endif

# Sign-off of release 2.0: release 1.1 rebuilt for its die and pins, the grade's layout from its own
# synthesis, the sign-off command with the frozen table against release 1.1, and every report and
# check of release 1.1 at the grade's period
.PHONY: signoff-2.0
GRADE_FINAL = $(BUILD_DIR)/$(RUN)/final
signoff-2.0: RUN := $(if $(filter command line,$(origin RUN)),$(RUN),$(GRADE_RUN))
signoff-2.0:
	$(MAKE) --no-print-directory eco RELEASE=1.1
	$(MAKE) --no-print-directory final views picture RUN=$(RUN) RELEASE=2.0
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D run=$(RUN) --out $(BUILD_DIR)/signoff-$(RUN) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb clock-report RUN=$(RUN) RELEASE=2.0 \
		|| failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb hold-report RUN=$(RUN) RELEASE=2.0 \
		|| failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/place.odb check-floorplan RUN=$(RUN) RELEASE=2.0 \
		FLOORPLAN_CHECK_DEF=$(GRADE_FINAL)/kumasi_tsq.def \
		|| failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory own-checks RELEASE=2.0 CHECK_NETLIST=$(GRADE_FINAL)/kumasi_tsq.v CHECK_DEF=$(GRADE_FINAL)/kumasi_tsq.def \
		|| failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory bench-checks RELEASE=2.0 || failed="$$failed bench-checks"; \
	$(MAKE) --no-print-directory extra-runs RELEASE=2.0 || failed="$$failed extra-runs"; \
	$(MAKE) --no-print-directory check-exceptions RELEASE=2.0 || failed="$$failed check-exceptions"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(RUN)/layout/finish.odb port-timing RUN=$(RUN) RELEASE=2.0 \
		PORT_SPEF_DIR=$(BUILD_DIR)/signoff-$(RUN)/parasitics || failed="$$failed port-timing"; \
	$(MAKE) --no-print-directory port-compare RUN=$(RUN) RELEASE=2.0 PORT_SIGNOFF_DIR=$(BUILD_DIR)/signoff-$(RUN) \
		|| failed="$$failed port-compare"; \
	$(MAKE) --no-print-directory handoff RUN=$(RUN) RELEASE=2.0 || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff-check RUN=$(RUN) RELEASE=2.0 || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, release 2.0: release 1.1 rebuilt, sign-off command with the frozen table, clock and hold reports, floorplan check against release 1.1, own checks, bench checks, extra runs, exception list, port timing against sign-off and hand-off set"
