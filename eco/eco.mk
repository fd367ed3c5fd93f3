# Kumasi-TSQ release 1.1 ECO

.PHONY: eco-sources base eco check-base patch-record patch-picture tag-watch extra-runs signoff-1.1

# Patched copies of the RTL and testbench
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/files.f: rtl/files.f $(shell cat rtl/files.f) $(wildcard tb/*.sv) $(ECO_PATCHES) eco/eco.mk
	@echo "eco: applying $(ECO_PATCHES) to copies of rtl/ and tb/ in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --batch < $$patch || exit 1; done
	@sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $@

eco-sources: $(ECO_SRC)/files.f

# The routed layout of release 1.0, which must be the same, byte for byte, as the signed-off one
BASE_LAYOUT := $(BUILD_DIR)/$(BASE_RUN)/layout
BASE_FINAL := $(BUILD_DIR)/$(BASE_RUN)/final

base:
	$(MAKE) --no-print-directory final RUN=$(BASE_RUN) RELEASE=1.0

check-base:
	@echo "check-base: $(BASE_FINAL)/kumasi_tsq.def against eco/release_1_0.sha256"
	@cd $(BASE_FINAL) && sha256sum --check --strict $(CURDIR)/eco/release_1_0.sha256

# Stages of the ECO run. The patch stage saves this run's route stage, from which the flow's own
# ECO and finish stages repair what fails and fill the rows.
ifeq ($(RUN),$(ECO_RUN))
$(LAYOUT_DIR)/base.odb: $(BASE_LAYOUT)/finish.odb
	@mkdir -p $(LAYOUT_DIR)
	cp $< $@

ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(LAYOUT_DIR)/patch_cells.tcl: $(SYNTH_DIR)/kumasi_tsq.v $(BUILD_DIR)/$(BASE_RUN)/synth/kumasi_tsq.v \
		$(BASE_LAYOUT)/finish.v scripts/eco_patch.py
	@mkdir -p $(LAYOUT_DIR)
	python3 scripts/eco_patch.py --old $(BUILD_DIR)/$(BASE_RUN)/synth/kumasi_tsq.v --new $(SYNTH_DIR)/kumasi_tsq.v \
		--layout $(BASE_LAYOUT)/finish.v --lef $(ECO_LEFS) --lib-dir $(PLATFORM_DIR)/lib/NLDM --inserted 'scan_out*' --prefix eco11 \
		--tcl $@ --summary $(LAYOUT_DIR)/patch_summary.json

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/base.odb $(LAYOUT_DIR)/patch_cells.tcl flow/patch.tcl
	$(call layout_stage,patch)
	@cat $(LAYOUT_DIR)/route_timing.rpt
endif

# Release 1.1 from the base: the finished layout, its views and picture
eco: base
	$(MAKE) --no-print-directory final views picture RUN=$(ECO_RUN) RELEASE=1.1

# What the patch changed, from the DEF of 1.0 to the DEF of 1.1
PATCH_RECORD_DIR := $(BUILD_DIR)/$(ECO_RUN)/final
patch-record:
	python3 scripts/patch_record.py --start $(BASE_FINAL)/kumasi_tsq.def --final $(PATCH_RECORD_DIR)/kumasi_tsq.def \
		--removed $(BUILD_DIR)/$(ECO_RUN)/layout/patch_removed.txt \
		--config signoff/kumasi_tsq_1_1.toml --out $(PATCH_RECORD_DIR)/patch_record

# Pictures of release 1.1 with the patch marked, the whole die and the patch close up. The
# highlights and marks are drawn only with the viewer running, off screen.
patch-picture: $(PATCH_RECORD_DIR)/patch_record.csv flow/picture_patch.tcl
	cd $(PATCH_RECORD_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PATCH_RECORD_DIR))/kumasi_tsq.def \
		PATCH_RECORD=$(abspath $<) PICTURE_PNG=$(abspath $(PATCH_RECORD_DIR))/patch_die.png \
		PICTURE_ZOOM_PNG=$(abspath $(PATCH_RECORD_DIR))/patch_close.png \
		openroad -gui -no_init $(CURDIR)/flow/picture_patch.tcl > patch_picture.log 2>&1 \
		|| { tail -20 patch_picture.log; exit 1; }
	@grep '^picture:' $(PATCH_RECORD_DIR)/patch_picture.log

$(PATCH_RECORD_DIR)/patch_record.csv: $(PATCH_RECORD_DIR)/kumasi_tsq.def
	$(MAKE) --no-print-directory patch-record

# The tag watch: the accepted and untagged descriptors against the input buffer, on the workload,
# exhaustion and resets runs
tag-watch: $(RTL_LIST) $(RTL_SOURCES) $(BENCH_FILES) $(SRC_ROOT)/tb/tsq_tag_watch.sv
	@mkdir -p $(BENCH_DIR)
	@for test in workload exhaustion resets; do \
		echo "tag-watch: $$test run, log in $(BENCH_DIR)/tag_watch_$$test.log"; \
		$(SIM_RUN) --top tsq_tb -f $(RTL_LIST) models/*.v $(BENCH_FILES) $(SRC_ROOT)/tb/tsq_tag_watch.sv \
			+test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/tag_watch_$$test.log 2>&1 \
			&& grep -q '^BENCH PASS' $(BENCH_DIR)/tag_watch_$$test.log \
			|| { grep -E 'tag watch|BENCH' $(BENCH_DIR)/tag_watch_$$test.log | tail -5; echo "tag-watch: FAIL $$test"; exit 1; }; \
		grep -E 'tag watch:' $(BENCH_DIR)/tag_watch_$$test.log | tail -1; \
	done; echo "tag-watch: PASS"

ifeq ($(RELEASE),1.1)
BENCH_CHECKS += tag-watch
endif

# Runs that the sign-off's list of twelve leaves out: the second seeds of replay and phase, which
# release 1.0's list had, and the spread runs beside the bound. Each must end with BENCH PASS.
EXTRA_RUNS := "replay +seed=2" "phase +seed=2" spread_short spread_limit tag_limit
extra-runs: $(RTL_LIST) $(RTL_SOURCES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@failed=""; for run in $(EXTRA_RUNS); do \
		log=$(BENCH_DIR)/extra_$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
		echo "extra-runs: $$run, log in $$log"; \
		$(SIM_RUN) --top tsq_tb -f $(RTL_LIST) models/*.v $(BENCH_FILES) \
			$$(printf '+test=%s' "$$run") +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log || { grep -E 'BENCH' $$log | tail -2; failed="$$failed $$run"; }; \
		grep -E '^FIGURE' $$log | sed 's/^/extra-runs:   /'; \
	done; if [ -n "$$failed" ]; then echo "extra-runs: FAIL$$failed"; exit 1; fi; echo "extra-runs: PASS"


# Sign-off of release 1.1: the base and the ECO rebuilt, the sign-off command with the frozen
# table, the patch record, and every report and check of release 1.0. The ECO run has no floorplan
# of its own, so its DEF is checked against the base's floorplan and settings.
ECO_FINAL := $(BUILD_DIR)/$(ECO_RUN)/final
signoff-1.1:
	$(MAKE) --no-print-directory eco
	@failed=""; \
	$(MAKE) --no-print-directory check-base || failed="$$failed check-base"; \
	signoff run signoff/kumasi_tsq_1_1.toml --out $(BUILD_DIR)/signoff-$(ECO_RUN) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory patch-record || failed="$$failed patch-record"; \
	$(MAKE) --no-print-directory patch-picture || failed="$$failed patch-picture"; \
	$(MAKE) --no-print-directory clock-report RUN=$(ECO_RUN) || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory hold-report RUN=$(ECO_RUN) || failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory check-floorplan RUN=$(BASE_RUN) RELEASE=1.0 FLOORPLAN_CHECK_DEF=$(ECO_FINAL)/kumasi_tsq.def \
		|| failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO_FINAL)/kumasi_tsq.v CHECK_DEF=$(ECO_FINAL)/kumasi_tsq.def \
		|| failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory bench-checks || failed="$$failed bench-checks"; \
	$(MAKE) --no-print-directory extra-runs || failed="$$failed extra-runs"; \
	$(MAKE) --no-print-directory check-exceptions || failed="$$failed check-exceptions"; \
	$(MAKE) --no-print-directory handoff RUN=$(ECO_RUN) || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff-check RUN=$(ECO_RUN) || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, release 1.1: base, sign-off command with the frozen table, patch record and pictures, clock and hold reports, floorplan check, own checks, bench checks, extra runs, exception list and hand-off set"
