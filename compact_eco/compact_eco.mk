# Kumasi-TSQ release 3.1: a metal-only ECO of the compact outline (release 3.0) on its spare cells

.PHONY: compact-eco-sources

# Release 3.0's sources (release 1.1's copy, which the 1 GHz grade and the compact outline build
# from) with release 3.1's own patches on top. The patches live here and not in eco/, so that the
# patch rule of release 1.1 never sees them. The reference model is copied and patched too.
COMPACT_ECO_PATCHES := $(sort $(wildcard compact_eco/*.patch))

$(COMPACT_ECO_SRC)/files.f: $(GRADE_SRC)/files.f $(shell cat $(GRADE_SRC)/files.f 2>/dev/null) \
		$(wildcard $(GRADE_SRC)/tb/*.sv) $(wildcard model/*.py) $(COMPACT_ECO_PATCHES) compact_eco/compact_eco.mk
	@echo "compact-eco: release 3.0's sources with $(COMPACT_ECO_PATCHES) in $(COMPACT_ECO_SRC)"
	@rm -rf $(COMPACT_ECO_SRC) && mkdir -p $(COMPACT_ECO_SRC)/model
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(COMPACT_ECO_SRC)/
	@cp model/*.py $(COMPACT_ECO_SRC)/model/
	@for patch in $(COMPACT_ECO_PATCHES); do patch -s -d $(COMPACT_ECO_SRC) -p1 --batch < $$patch || exit 1; done
	@cd $(COMPACT_ECO_SRC) && find rtl tb model -type f | LC_ALL=C sort | xargs sha256sum > sources.sha256
	@sed 's|^$(GRADE_SRC)/rtl/|$(COMPACT_ECO_SRC)/rtl/|' $(GRADE_SRC)/files.f > $@

compact-eco-sources: $(COMPACT_ECO_SRC)/files.f

# The copy is made only when a patch or release 3.0's sources change, so an edit of the copy
# itself would go unseen by make. Hold it to the checksums taken when it was made.
.PHONY: check-compact-eco-sources
check-compact-eco-sources: $(COMPACT_ECO_SRC)/files.f
	@cd $(COMPACT_ECO_SRC) && sha256sum --check --quiet --strict sources.sha256 \
		|| { echo "compact-eco: FAIL, $(COMPACT_ECO_SRC) was edited after it was made; remove it and build again"; exit 1; }

ifeq ($(RELEASE),3.1)
$(SYNTH_DIR)/kumasi_tsq.v: | check-compact-eco-sources
endif

# The routed layout of release 3.0, which must be the same, byte for byte, as the signed-off one
COMPACT_BASE_LAYOUT := $(BUILD_DIR)/$(COMPACT_RUN)/layout
COMPACT_BASE_FINAL := $(BUILD_DIR)/$(COMPACT_RUN)/final

.PHONY: compact-base check-compact-base compact-eco

compact-base:
	$(MAKE) --no-print-directory final RUN=$(COMPACT_RUN) RELEASE=3.0

check-compact-base:
	@echo "check-compact-base: $(COMPACT_BASE_FINAL)/kumasi_tsq.def against compact_eco/release_3_0.sha256"
	@cd $(COMPACT_BASE_FINAL) && sha256sum --check --strict $(CURDIR)/compact_eco/release_3_0.sha256

# The GDS files of releases 3.0 and 3.1, written with fixed dates, against their committed hashes
.PHONY: check-gds-hashes
check-gds-hashes:
	@cd $(COMPACT_BASE_FINAL) && sha256sum --check --strict $(CURDIR)/compact_eco/release_3_0_gds.sha256
	@cd $(BUILD_DIR)/$(COMPACT_ECO_RUN)/final && sha256sum --check --strict $(CURDIR)/compact_eco/release_3_1_gds.sha256

# Cell and macro views that the netlist scripts read
COMPACT_ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# Stages of the ECO run: the patch onto the spare gates is found from the two syntheses and
# release 3.0's routed netlist, and one stage of the layout tool wires it, routes the touched nets
# and writes the finished layout
ifeq ($(RUN),$(COMPACT_ECO_RUN))
$(LAYOUT_DIR)/base.odb: $(COMPACT_BASE_LAYOUT)/finish.odb
	@mkdir -p $(LAYOUT_DIR)
	cp $< $@

# Metal and via layers that the patch may change: the new wires on M2 and M3 with M1 for pin
# access, and M4 and V3 where old routes of the touched nets ran
COMPACT_ECO_LAYERS := M1 V1 M2 V2 M3 V3 M4

# The bits whose reset value changes: TIMEOUT 52 to 64, DRAIN_LIMIT 128 to 160
COMPACT_ECO_CHANGES := u_config/timeout_ticks[2] u_config/timeout_ticks[4] u_config/timeout_ticks[5] \
	u_config/timeout_ticks[6] u_config/drain_limit_ticks[5]

$(LAYOUT_DIR)/spare_patch.tcl: $(SYNTH_DIR)/kumasi_tsq.v $(BUILD_DIR)/$(COMPACT_RUN)/synth/kumasi_tsq.v \
		$(COMPACT_BASE_LAYOUT)/finish.v $(COMPACT_BASE_FINAL)/kumasi_tsq.def scripts/spare_patch.py scripts/eco_patch.py
	@mkdir -p $(LAYOUT_DIR)
	$(MAKE) --no-print-directory check-compact-base
	python3 scripts/spare_patch.py --old $(BUILD_DIR)/$(COMPACT_RUN)/synth/kumasi_tsq.v --new $(SYNTH_DIR)/kumasi_tsq.v \
		--layout $(COMPACT_BASE_LAYOUT)/finish.v --def $(COMPACT_BASE_FINAL)/kumasi_tsq.def \
		--lef $(COMPACT_ECO_LEFS) --lib-dir $(PLATFORM_DIR)/lib/NLDM --inserted 'scan_out*' --prefix eco31 --tap-layers $(filter M%,$(COMPACT_ECO_LAYERS)) \
		--expect $(COMPACT_ECO_CHANGES) \
		--tcl $@ --summary $(LAYOUT_DIR)/spare_patch.json

$(LAYOUT_DIR)/finish.odb: $(LAYOUT_DIR)/base.odb $(LAYOUT_DIR)/spare_patch.tcl flow/spare_eco.tcl \
		scripts/net_changes.py compact_eco/moved_nets.txt
	$(call layout_stage,spare_eco)
	@cat $(LAYOUT_DIR)/patch_timing.rpt
	python3 scripts/net_changes.py --start $(COMPACT_BASE_FINAL)/kumasi_tsq.def --final $(LAYOUT_DIR)/finish.def \
		--touched $(LAYOUT_DIR)/patch_nets.txt --moved compact_eco/moved_nets.txt --layers $(COMPACT_ECO_LAYERS) \
		--out $(LAYOUT_DIR)/net_changes.tsv
endif

# Release 3.1 from release 3.0: the finished layout, its views and picture
compact-eco: compact-base
	$(MAKE) --no-print-directory final views picture RUN=$(COMPACT_ECO_RUN) RELEASE=3.1

# Release 3.1 runs the compact outline's bench checks on its own sources, and writes its port timing
# pages into its run folder, since they repeat release 3.0's
ifeq ($(RELEASE),3.1)
BENCH_CHECKS += tag-watch
PORT_DOC_DIR := $(BUILD_DIR)/$(COMPACT_ECO_RUN)/port_timing_doc
endif

-include compact_eco/masks.mk

# Sign-off of release 3.1: release 3.0 rebuilt and held to its hash, the patch, the sign-off
# command with the frozen table, the mask comparison, the spare record and patch picture, the reset
# values of the routed netlist, and every report and check of release 3.0 on the patched layout
.PHONY: signoff-3.1
ECO31_FINAL = $(BUILD_DIR)/$(COMPACT_ECO_RUN)/final
signoff-3.1:
	$(MAKE) --no-print-directory compact-eco
	@failed=""; \
	$(MAKE) --no-print-directory check-compact-base || failed="$$failed check-compact-base"; \
	signoff run $(SIGNOFF_CONFIG.3.1) -D run=$(COMPACT_ECO_RUN) --out $(BUILD_DIR)/signoff-$(COMPACT_ECO_RUN) $(SIGNOFF_FLAGS) \
		|| failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory mask-compare RELEASE=3.1 || failed="$$failed mask-compare"; \
	$(MAKE) --no-print-directory spare-record RELEASE=3.1 || failed="$$failed spare-record"; \
	$(MAKE) --no-print-directory patch-picture-3.1 RELEASE=3.1 || failed="$$failed patch-picture"; \
	$(MAKE) --no-print-directory reset-values RELEASE=3.1 RESET_VALUES_NETLIST=$(ECO31_FINAL)/kumasi_tsq.v \
		|| failed="$$failed reset-values"; \
	$(MAKE) --no-print-directory check-gds-hashes RELEASE=3.1 || failed="$$failed check-gds-hashes"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(COMPACT_ECO_RUN)/layout/finish.odb clock-report \
		RUN=$(COMPACT_ECO_RUN) RELEASE=3.1 || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(COMPACT_ECO_RUN)/layout/finish.odb hold-report \
		RUN=$(COMPACT_ECO_RUN) RELEASE=3.1 || failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(COMPACT_RUN)/layout/place.odb check-floorplan RUN=$(COMPACT_RUN) RELEASE=3.0 \
		FLOORPLAN_CHECK_DEF=$(ECO31_FINAL)/kumasi_tsq.def || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory own-checks RELEASE=3.1 CHECK_NETLIST=$(ECO31_FINAL)/kumasi_tsq.v \
		CHECK_DEF=$(ECO31_FINAL)/kumasi_tsq.def || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory bench-checks RELEASE=3.1 || failed="$$failed bench-checks"; \
	$(MAKE) --no-print-directory check-exceptions RELEASE=3.1 || failed="$$failed check-exceptions"; \
	$(MAKE) --no-print-directory -o $(BUILD_DIR)/$(COMPACT_ECO_RUN)/layout/finish.odb port-timing RUN=$(COMPACT_ECO_RUN) \
		RELEASE=3.1 PORT_SPEF_DIR=$(BUILD_DIR)/signoff-$(COMPACT_ECO_RUN)/parasitics || failed="$$failed port-timing"; \
	$(MAKE) --no-print-directory port-compare RUN=$(COMPACT_ECO_RUN) RELEASE=3.1 \
		PORT_SIGNOFF_DIR=$(BUILD_DIR)/signoff-$(COMPACT_ECO_RUN) || failed="$$failed port-compare"; \
	$(MAKE) --no-print-directory handoff RUN=$(COMPACT_ECO_RUN) RELEASE=3.1 || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff-check RUN=$(COMPACT_ECO_RUN) RELEASE=3.1 || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, release 3.1: release 3.0 rebuilt and held to its hash, both GDS files held to theirs, sign-off command with the frozen table, mask comparison, spare record and patch picture, reset values 64 and 160 in the routed netlist, clock and hold reports, floorplan check, own checks, bench checks, exception list, port timing against sign-off, hand-off set and its check"

# The reset values that the routed netlist loads, against the times in ns of release 3.1: TIMEOUT
# 1,024 ns and DRAIN_LIMIT 2,560 ns at 16 ns a tick
RESET_VALUES_NETLIST ?= $(BUILD_DIR)/$(COMPACT_ECO_RUN)/final/kumasi_tsq.v
.PHONY: reset-values
reset-values:
	python3 scripts/reset_values.py --netlist $(RESET_VALUES_NETLIST) --lef $(COMPACT_ECO_LEFS) \
		--lib-dir $(PLATFORM_DIR)/lib/NLDM --reset u_clocks/core_rst \
		--expect u_config/timeout_ticks=64 u_config/drain_limit_ticks=160
