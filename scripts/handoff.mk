# Kumasi-TSQ hand-off set

.PHONY: check-exceptions handoff handoff-check

# Every timing exception of both modes against the table in the integration notes
check-exceptions:
	python3 scripts/check_exceptions.py --sdc func=constraints/kumasi_tsq_func.sdc \
		--sdc scan=constraints/kumasi_tsq_scan.sdc --doc doc/integration.rst

# Files of the set, where each is built, and what it is for
HANDOFF_DIR := $(RUN_DIR)/handoff
HANDOFF_FILES := kumasi_tsq.gds kumasi_tsq.lef kumasi_tsq.v \
	kumasi_tsq_slow.lib kumasi_tsq_typical.lib kumasi_tsq_fast.lib \
	kumasi_tsq_scan_slow.lib kumasi_tsq_scan_fast.lib \
	kumasi_tsq_slow.spef kumasi_tsq_typical.spef kumasi_tsq_fast.spef \
	kumasi_tsq_func.sdc kumasi_tsq_scan.sdc

handoff_from.kumasi_tsq.gds := $(FINAL_DIR)
handoff_from.kumasi_tsq.v := $(FINAL_DIR)
$(foreach name,$(filter-out kumasi_tsq.gds kumasi_tsq.v,$(HANDOFF_FILES)),$(eval handoff_from.$(name) := $(VIEWS_DIR)))

handoff_about.kumasi_tsq.gds := GDS of the finished layout with the SRAM macros merged
handoff_about.kumasi_tsq.lef := LEF abstract with the outline, pins and routing blockages
handoff_about.kumasi_tsq.v := routed netlist without fill and tap cells
handoff_about.kumasi_tsq_slow.lib := Liberty timing model at SS in the functional mode
handoff_about.kumasi_tsq_typical.lib := Liberty timing model at TT in the functional mode
handoff_about.kumasi_tsq_fast.lib := Liberty timing model at FF in the functional mode
handoff_about.kumasi_tsq_scan_slow.lib := Liberty timing model at SS in the scan shift mode
handoff_about.kumasi_tsq_scan_fast.lib := Liberty timing model at FF in the scan shift mode
handoff_about.kumasi_tsq_slow.spef := parasitics of the finished layout for SS
handoff_about.kumasi_tsq_typical.spef := parasitics of the finished layout for TT, the same extraction as SS
handoff_about.kumasi_tsq_fast.spef := parasitics of the finished layout for FF, the same extraction as SS
handoff_about.kumasi_tsq_func.sdc := constraints of the functional mode, every value resolved
handoff_about.kumasi_tsq_scan.sdc := constraints of the scan shift mode, every value resolved

# A run without a finished layout would otherwise start the whole flow to make its views
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(LAYOUT_DIR)/finish.odb),)
$(error handoff: no finished layout $(LAYOUT_DIR)/finish.odb, name a finished run with RUN=NAME)
endif
endif

# Copy the set of one run into its own folder, with a manifest. Every file must exist and be
# newer than the finished layout, or nothing is copied.
handoff: handoff-views
	@echo "handoff: run $(RUN), layout $(LAYOUT_DIR)/finish.odb"
	@faults=0; \
	$(foreach name,$(HANDOFF_FILES),source=$(handoff_from.$(name))/$(name); \
		if [ ! -f $$source ]; then echo "handoff: FAIL, missing $$source"; faults=$$((faults + 1)); \
		elif [ $$source -ot $(LAYOUT_DIR)/finish.odb ]; then \
			echo "handoff: FAIL, $$source is older than the finished layout"; faults=$$((faults + 1)); \
		else echo "handoff: found $$source"; fi;) \
	if [ $$faults -ne 0 ]; then echo "handoff: FAIL, $$faults of $(words $(HANDOFF_FILES)) files missing or stale"; exit 1; fi
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@$(foreach name,$(HANDOFF_FILES),cp $(handoff_from.$(name))/$(name) $(HANDOFF_DIR)/$(name) &&) true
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
# layout and against the project's constraints. HANDOFF_SIGNOFF_DIR names that run.
HANDOFF_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff-$(RUN)
HANDOFF_CHECK_DIR = $(RUN_DIR)/handoff_check

handoff-check: scripts/handoff_check.py scripts/handoff_check.tcl
	python3 scripts/handoff_check.py --handoff-dir $(HANDOFF_DIR) --signoff-dir $(HANDOFF_SIGNOFF_DIR) \
		--def $(FINAL_DIR)/kumasi_tsq.def --core-period $(CORE_PERIOD_PS) --out-dir $(HANDOFF_CHECK_DIR)
