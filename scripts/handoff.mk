# Kumasi-TSQ hand-off set

.PHONY: check-exceptions handoff handoff-check handoff-release

# Every timing exception of both modes against the table in the integration notes
check-exceptions:
	python3 scripts/check_exceptions.py --sdc func=constraints/kumasi_tsq_func.sdc \
		--sdc scan=constraints/kumasi_tsq_scan.sdc --doc doc/integration.rst

# The sign-off run of the same layout, whose extraction the set hands over
HANDOFF_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff-$(RUN)
HANDOFF_SPEF_DIR = $(HANDOFF_SIGNOFF_DIR)/parasitics
HANDOFF_DEF := $(FINAL_DIR)/kumasi_tsq.def

# Record which sign-off run the timing views are timed on. The record is written only when the run
# or its parasitics change, so that the views are written again only then. Sign-off must have
# read its layout from this run's final DEF, or nothing is recorded.
HANDOFF_SPEF_RECORD := $(VIEWS_DIR)/signoff_parasitics.txt
.PHONY: handoff-record
handoff-record:
$(HANDOFF_SPEF_RECORD): handoff-record
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/handoff_check.py --signoff-only --signoff-dir $(HANDOFF_SIGNOFF_DIR) --def $(HANDOFF_DEF) \
		--record $@

# Files of the set, where each is built, and what it is for
HANDOFF_DIR := $(RUN_DIR)/handoff
HANDOFF_FILES := kumasi_tsq.gds kumasi_tsq.lef kumasi_tsq.v \
	kumasi_tsq_slow.lib kumasi_tsq_typical.lib kumasi_tsq_fast.lib \
	kumasi_tsq_scan_slow.lib kumasi_tsq_scan_fast.lib \
	kumasi_tsq_slow.spef kumasi_tsq_typical.spef kumasi_tsq_fast.spef \
	kumasi_tsq_func.sdc kumasi_tsq_scan.sdc

$(foreach name,$(HANDOFF_FILES),$(eval handoff_from.$(name) := $(VIEWS_DIR)/$(name)))
handoff_from.kumasi_tsq.gds := $(FINAL_DIR)/kumasi_tsq.gds
handoff_from.kumasi_tsq.v := $(FINAL_DIR)/kumasi_tsq.v
handoff_from.kumasi_tsq_slow.spef = $(HANDOFF_SPEF_DIR)/SS.spef
handoff_from.kumasi_tsq_typical.spef = $(HANDOFF_SPEF_DIR)/TT.spef
handoff_from.kumasi_tsq_fast.spef = $(HANDOFF_SPEF_DIR)/FF.spef

handoff_about.kumasi_tsq.gds := GDS of the finished layout with the SRAM macros merged
handoff_about.kumasi_tsq.lef := LEF abstract with the outline, pins and routing blockages
handoff_about.kumasi_tsq.v := routed netlist without fill and tap cells
handoff_about.kumasi_tsq_slow.lib := Liberty timing model at SS in the functional mode
handoff_about.kumasi_tsq_typical.lib := Liberty timing model at TT in the functional mode
handoff_about.kumasi_tsq_fast.lib := Liberty timing model at FF in the functional mode
handoff_about.kumasi_tsq_scan_slow.lib := Liberty timing model at SS in the scan shift mode
handoff_about.kumasi_tsq_scan_fast.lib := Liberty timing model at FF in the scan shift mode
handoff_about.kumasi_tsq_slow.spef := sign-off extraction of the final DEF for SS (SS.spef)
handoff_about.kumasi_tsq_typical.spef := sign-off extraction for TT (TT.spef), the same as SS
handoff_about.kumasi_tsq_fast.spef := sign-off extraction for FF (FF.spef), the same as SS
handoff_about.kumasi_tsq_func.sdc := constraints of the functional mode, every value resolved
handoff_about.kumasi_tsq_scan.sdc := constraints of the scan shift mode, every value resolved

# A run without a finished layout would otherwise start the whole flow to make its views
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(LAYOUT_DIR)/finish.odb),)
$(error handoff: no finished layout $(LAYOUT_DIR)/finish.odb, name a finished run with RUN=NAME)
endif
endif

# Copy the set of one run into its own folder, with a manifest. Every file must exist, and every
# file written from the layout must be newer than it, or nothing is copied. Sign-off's SPEF can be
# older than a layout database written again from the same DEF, and is held to the DEF's hash
# instead.
handoff: handoff-views
	@echo "handoff: run $(RUN), layout $(LAYOUT_DIR)/finish.odb, parasitics of $(HANDOFF_SIGNOFF_DIR)"
	@faults=0; \
	$(foreach name,$(HANDOFF_FILES),source=$(handoff_from.$(name)); \
		if [ ! -f $$source ]; then echo "handoff: FAIL, missing $$source"; faults=$$((faults + 1)); \
		elif [ $(if $(filter %.spef,$(name)),,$$source -ot $(LAYOUT_DIR)/finish.odb) ]; then \
			echo "handoff: FAIL, $$source is older than the finished layout"; faults=$$((faults + 1)); \
		else echo "handoff: found $$source"; fi;) \
	if [ $$faults -ne 0 ]; then echo "handoff: FAIL, $$faults of $(words $(HANDOFF_FILES)) files missing or stale"; exit 1; fi
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@$(foreach name,$(HANDOFF_FILES),cp $(handoff_from.$(name)) $(HANDOFF_DIR)/$(name) &&) true
	@echo "handoff: writing $(HANDOFF_DIR)/MANIFEST"
	@changes=$$(git status --porcelain); \
	{ \
		echo "Kumasi-TSQ hand-off set"; \
		echo ""; \
		echo "run: $(RUN)"; \
		echo "layout finished: $$(date -u -r $(LAYOUT_DIR)/finish.odb +%Y-%m-%dT%H:%M:%SZ)"; \
		echo "set written: $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
		echo "commit: $$(git rev-parse HEAD)"; \
		if [ -z "$$changes" ]; then echo "working tree: clean"; \
		else echo "working tree: not clean, $$(echo "$$changes" | wc -l) paths changed or untracked"; \
			echo "$$changes" | sed 's/^/    /'; fi; \
		sed 's/^/sign-off /' $(HANDOFF_SPEF_RECORD); \
		echo "note: the SPEF files are copies of the parasitics that the sign-off run above extracted"; \
		echo "    from the final DEF and timed. The Liberty models and the SDC files were timed on the"; \
		echo "    same files in the layout tool."; \
		echo "note: the SDC files were written by the static timer from the finished layout, with a core"; \
		echo "    period of $(CORE_PERIOD_PS) ps. They source no file and read no variable."; \
		echo ""; \
		printf '%-24s %11s  %-64s  %s\n' file bytes sha256 contents; \
		$(foreach name,$(HANDOFF_FILES),printf '%-24s %11s  %-64s  %s\n' $(name) \
			$$(stat -c %s $(HANDOFF_DIR)/$(name)) $$(sha256sum $(HANDOFF_DIR)/$(name) | cut -d ' ' -f 1) \
			'$(handoff_about.$(name))';) \
	} > $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST
	@echo "handoff: PASS, $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# Time the set alone in OpenSTA, each mode at each corner, against the sign-off run of the same
# layout and against the project's constraints
HANDOFF_CHECK_DIR = $(RUN_DIR)/handoff_check
HANDOFF_CHECK_JOBS ?= 2
HANDOFF_CHECK_THREADS ?= 4

handoff-check: scripts/handoff_check.py scripts/handoff_check.tcl
	python3 scripts/handoff_check.py --handoff-dir $(HANDOFF_DIR) --signoff-dir $(HANDOFF_SIGNOFF_DIR) \
		--def $(HANDOFF_DEF) --core-period $(CORE_PERIOD_PS) --out-dir $(HANDOFF_CHECK_DIR) \
		--jobs $(HANDOFF_CHECK_JOBS) --threads $(HANDOFF_CHECK_THREADS)

# Runs of the releases
handoff_run.1.0 := $(BASE_RUN)
handoff_run.1.1 := $(ECO_RUN)
handoff_run.2.0 := $(GRADE_RUN)
handoff_run.3.0 := $(COMPACT_RUN)
handoff_run.3.1 := $(COMPACT_ECO_RUN)
handoff_run.4.0 := $(LOW_POWER_RUN)
handoff_run.4.1 := $(CORRECTIONS_RUN)
handoff_run.4.2 := $(MENDS_RUN)
release_run := $(if $(filter command line,$(origin RUN)),$(RUN),$(handoff_run.$(RELEASE)))
release_signoff_dir := $(if $(filter file,$(origin HANDOFF_SIGNOFF_DIR)),$(BUILD_DIR)/signoff-$(release_run),$(HANDOFF_SIGNOFF_DIR))
release_def := $(BUILD_DIR)/$(release_run)/final/kumasi_tsq.def
signoff_partial := python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PARTIAL")'

# Hand over a release whose layout is finished, then check the set. A sign-off run of the release's
# final DEF is taken as it stands. Where there is none, only the sign-off check of the slack is run,
# which extracts the parasitics and gives the worst slacks that the set needs. A sign-off run
# empties its folder first, so the target never runs into a folder that holds a whole run.
handoff-release:
	@echo "handoff-release: release $(RELEASE), run $(release_run), sign-off run $(release_signoff_dir)"
	@started=$$SECONDS; \
	if python3 scripts/handoff_check.py --signoff-only --signoff-dir $(release_signoff_dir) --def $(release_def); then \
		echo "handoff-release: taking the sign-off run in $(release_signoff_dir) as it stands"; \
	elif [ -e $(release_signoff_dir) ] && ! $(signoff_partial) $(release_signoff_dir)/report.json 2> /dev/null; then \
		echo "handoff-release: FAIL, $(release_signoff_dir) holds no partial sign-off run, and a sign-off run" \
			"there would empty it. Name another folder with HANDOFF_SIGNOFF_DIR."; exit 1; \
	else \
		echo "handoff-release: no sign-off run of $(release_def), running sign-off's slack check into" \
			"$(release_signoff_dir)"; \
		signoff run $(SIGNOFF_CONFIG) -D run=$(release_run) --only slack --out $(release_signoff_dir) || exit 1; \
		echo "handoff-release: sign-off's slack check took $$((SECONDS - started)) s"; \
	fi; \
	started=$$SECONDS; \
	$(MAKE) --no-print-directory handoff RUN=$(release_run) RELEASE=$(RELEASE) HANDOFF_SIGNOFF_DIR=$(release_signoff_dir) \
		|| exit 1; \
	echo "handoff-release: hand-off set written in $$((SECONDS - started)) s"; \
	started=$$SECONDS; \
	$(MAKE) --no-print-directory handoff-check RUN=$(release_run) RELEASE=$(RELEASE) \
		HANDOFF_SIGNOFF_DIR=$(release_signoff_dir) || exit 1; \
	echo "handoff-release: hand-off check passed in $$((SECONDS - started)) s"; \
	echo "handoff-release: PASS, release $(RELEASE) handed over in $$SECONDS s"
