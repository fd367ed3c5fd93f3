# Kumasi-TSQ

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Each run writes to its own folder under build/, named by the time it started unless RUN is given
ifndef RUN
RUN := $(shell date -u +%Y%m%dT%H%M%S)
endif
BUILD_DIR := build
RUN_DIR := $(BUILD_DIR)/$(RUN)
SYNTH_DIR := $(RUN_DIR)/synth
LAYOUT_DIR := $(RUN_DIR)/layout

# Releases. Release 1.0 is built from rtl/ and tb/ by the whole flow (RELEASE=1.0, run release).
# Release 1.1 (the default) is an ECO on the routed layout of 1.0: its RTL and testbench changes are
# the patches in eco/, applied to copies under build/eco/src (eco/eco.mk). Both are the 800 MHz
# grade. Release 2.0 (RELEASE=2.0, run release_2_0) is the 1 GHz grade: release 1.1's sources with
# the grade's own changes in grade_1000/, laid out afresh by the whole flow (grade_1000/grade.mk).
# Release 3.0 (RELEASE=3.0, run release_3_0) is the 1 GHz grade's compact outline: release 2.0's
# sources and synthesis settings in a smaller die with its own floorplan (compact/compact.mk).
# Release 3.1 (RELEASE=3.1, run release_3_1) is a metal-only ECO of release 3.0's routed layout on its
# spare cells: release 3.0's sources with the patches in compact_eco/ (compact_eco/compact_eco.mk).
# Release 4.0 (RELEASE=4.0, run release_4_0) is the compact block's power recovery: release 3.1's
# sources with the patches in low_power/, laid out afresh in the compact die (low_power/low_power.mk).
# Release 4.1 (RELEASE=4.1, run release_4_1) is release 4.0 with five RTL faults mended: release 4.0's
# sources with the patches in corrections/, laid out afresh in the compact die (corrections/corrections.mk).
# Release 4.2 (RELEASE=4.2, run release_4_2) is release 4.1 with three RTL faults mended: release 4.1's
# sources with the patches in mends/, laid out afresh in the compact die (mends/mends.mk).
RELEASE ?= 1.1
FLOW_GRADE_SETTINGS :=
BASE_RUN := release
ECO_RUN := release_1_1
GRADE_RUN := release_2_0
COMPACT_RUN := release_3_0
COMPACT_ECO_RUN := release_3_1
LOW_POWER_RUN := release_4_0
CORRECTIONS_RUN := release_4_1
MENDS_RUN := release_4_2
ECO_SRC := $(BUILD_DIR)/eco/src
GRADE_SRC := $(BUILD_DIR)/grade_1000/src
COMPACT_ECO_SRC := $(BUILD_DIR)/compact_eco/src
LOW_POWER_SRC := $(BUILD_DIR)/low_power/src
CORRECTIONS_SRC := $(BUILD_DIR)/corrections/src
MENDS_SRC := $(BUILD_DIR)/mends/src
SIGNOFF_CONFIG.1.0 := signoff/kumasi_tsq.toml
SIGNOFF_CONFIG.1.1 := signoff/kumasi_tsq_1_1.toml
SIGNOFF_CONFIG.2.0 := signoff/kumasi_tsq_1000.toml
SIGNOFF_CONFIG.3.0 := signoff/kumasi_tsq_1000_compact.toml
SIGNOFF_CONFIG.3.1 := signoff/kumasi_tsq_3_1.toml
SIGNOFF_CONFIG.4.0 := signoff/kumasi_tsq_1000_lp.toml
SIGNOFF_CONFIG.4.1 := signoff/kumasi_tsq_4_1.toml
SIGNOFF_CONFIG.4.2 := signoff/kumasi_tsq_4_2.toml
ifeq ($(RELEASE),1.0)
SRC_ROOT := .
RTL_LIST := rtl/files.f
else ifeq ($(RELEASE),1.1)
SRC_ROOT := $(ECO_SRC)
RTL_LIST := $(ECO_SRC)/files.f
else ifeq ($(RELEASE),2.0)
SRC_ROOT := $(GRADE_SRC)
RTL_LIST := $(GRADE_SRC)/files.f
SYNTH_SETTINGS := tools/synth_1000.tcl
FLOW_GRADE_SETTINGS := $(CURDIR)/grade_1000/flow.tcl
else ifeq ($(RELEASE),3.0)
SRC_ROOT := $(GRADE_SRC)
RTL_LIST := $(GRADE_SRC)/files.f
SYNTH_SETTINGS := tools/synth_1000.tcl
FLOW_GRADE_SETTINGS := $(CURDIR)/compact/flow.tcl
COMPACT_SETTINGS := grade_1000/flow.tcl compact/pins.def
else ifeq ($(RELEASE),3.1)
SRC_ROOT := $(COMPACT_ECO_SRC)
RTL_LIST := $(COMPACT_ECO_SRC)/files.f
SYNTH_SETTINGS := tools/synth_1000.tcl
FLOW_GRADE_SETTINGS := $(CURDIR)/compact/flow.tcl
COMPACT_SETTINGS := grade_1000/flow.tcl compact/pins.def
else ifeq ($(RELEASE),4.0)
SRC_ROOT := $(LOW_POWER_SRC)
RTL_LIST := $(LOW_POWER_SRC)/files.f
SYNTH_SETTINGS := tools/synth_1000.tcl
FLOW_GRADE_SETTINGS := $(CURDIR)/low_power/flow.tcl
COMPACT_SETTINGS := grade_1000/flow.tcl compact/flow.tcl compact/pins.def
else ifeq ($(RELEASE),4.1)
SRC_ROOT := $(CORRECTIONS_SRC)
RTL_LIST := $(CORRECTIONS_SRC)/files.f
SYNTH_SETTINGS := tools/synth_4_1.tcl
FLOW_GRADE_SETTINGS := $(CURDIR)/low_power/flow.tcl
COMPACT_SETTINGS := grade_1000/flow.tcl compact/flow.tcl compact/pins.def
else ifeq ($(RELEASE),4.2)
SRC_ROOT := $(MENDS_SRC)
RTL_LIST := $(MENDS_SRC)/files.f
SYNTH_SETTINGS := tools/synth_4_1.tcl
FLOW_GRADE_SETTINGS := $(CURDIR)/low_power/flow.tcl
COMPACT_SETTINGS := grade_1000/flow.tcl compact/flow.tcl compact/pins.def
else
$(error RELEASE is 1.0, 1.1, 2.0, 3.0, 3.1, 4.0, 4.1 or 4.2, not $(RELEASE))
endif
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG.$(RELEASE))

# The layout reads a grade's settings from FLOW_GRADE_SETTINGS. It is exported empty for the 800 MHz
# releases, so that a build of release 1.1 started from the 1 GHz grade's sign-off does not inherit
# the grade's value.
export FLOW_GRADE_SETTINGS

# The core period of the release's grade, in ps, from the mode variables of its sign-off
# configuration: the one place that sets it. Every tool that reads the constraints gets it.
CORE_PERIOD_PS := $(sort $(shell sed -n 's/.*CORE_PERIOD_PS = "\([0-9]*\)".*/\1/p' $(SIGNOFF_CONFIG)))
ifneq ($(words $(CORE_PERIOD_PS)),1)
$(error $(SIGNOFF_CONFIG) gives the core period '$(CORE_PERIOD_PS)', not one value)
endif
export CORE_PERIOD_PS
# The bench's core period in ns, as sign-off gives it from the design description
BENCH_PERIOD_NS := $(shell awk 'BEGIN { printf "%g", $(CORE_PERIOD_PS) / 1000 }')

RTL_SOURCES := $(shell cat $(RTL_LIST) 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_SETTINGS := flow/config.tcl flow/load.tcl $(FLOW_GRADE_SETTINGS) $(COMPACT_SETTINGS)

.PHONY: all synth floorplan place check-floorplan equivalence ci-flow early ci-signoff own-test

all: place

include tools/tools.mk

# build/synth and build/layout point at the latest run's folders, where sign-off looks for them
synth: $(SYNTH_DIR)/kumasi_tsq.v
	ln -sfn $(RUN)/synth $(BUILD_DIR)/synth

# Layout stages, each from the database of the one before
$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_DIR)/kumasi_tsq.v flow/floorplan.tcl $(LAYOUT_SETTINGS)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/macros.odb: $(LAYOUT_DIR)/floorplan.odb flow/macros.tcl flow/macro_plan.tcl
	$(call layout_stage,macros)

$(LAYOUT_DIR)/pins.odb: $(LAYOUT_DIR)/macros.odb flow/pins.tcl
	$(call layout_stage,pins)

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pins.odb flow/pdn.tcl
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/pdn.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/scan_swap.odb flow/place.tcl
	$(call layout_stage,place)

$(LAYOUT_DIR)/place_timing.rpt: $(LAYOUT_DIR)/place.odb flow/report_place.tcl
	$(call layout_stage,report_place)
	@cat $@

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.odb flow/cts.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call layout_stage,cts)
	@cat $(LAYOUT_DIR)/cts_timing.rpt

$(LAYOUT_DIR)/route_global.odb: $(LAYOUT_DIR)/cts.odb flow/global_route.tcl
	$(call layout_stage,global_route)
	@cat $(LAYOUT_DIR)/route_global_timing.rpt

# The ECO run of release 1.1 takes its routed stage from the patch of the base layout instead
ifneq ($(RUN),$(ECO_RUN))
$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route_global.odb flow/route.tcl
	$(call layout_stage,route)
	@cat $(LAYOUT_DIR)/route_timing.rpt
endif

# The ECO stage repairs what extracted parasitics still show. ECO_SPEF_DIR may name a folder of
# sign-off parasitics of this layout (SS.spef, FF.spef) to repair against instead.
$(LAYOUT_DIR)/eco.odb: export ECO_SPEF_DIR := $(ECO_SPEF_DIR)
$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/route.odb flow/eco.tcl
	$(call layout_stage,eco)
	@cat $(LAYOUT_DIR)/eco_timing.rpt

# The ECO run of release 3.1 writes its finished stage from the patch of release 3.0's layout
ifneq ($(RUN),$(COMPACT_ECO_RUN))
$(LAYOUT_DIR)/finish.odb: $(LAYOUT_DIR)/eco.odb flow/finish.tcl
	$(call layout_stage,finish)
endif

floorplan: $(LAYOUT_DIR)/pdn.odb

place: $(LAYOUT_DIR)/place_timing.rpt synth
	ln -sfn $(RUN)/layout $(BUILD_DIR)/layout

cts: $(LAYOUT_DIR)/cts.odb
	ln -sfn $(RUN)/layout $(BUILD_DIR)/layout

global-route: $(LAYOUT_DIR)/route_global.odb
	ln -sfn $(RUN)/layout $(BUILD_DIR)/layout

route: $(LAYOUT_DIR)/route.odb
	ln -sfn $(RUN)/layout $(BUILD_DIR)/layout

# The finished layout, where sign-off reads it: DEF, netlist and GDS. build/final points at the
# latest run's final folder.
FINAL_DIR := $(RUN_DIR)/final
$(FINAL_DIR)/kumasi_tsq.def: $(LAYOUT_DIR)/finish.odb
	@mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_DIR)/finish.def $@
	cp $(LAYOUT_DIR)/finish.v $(FINAL_DIR)/kumasi_tsq.v

$(FINAL_DIR)/kumasi_tsq.gds: $(FINAL_DIR)/kumasi_tsq.def flow/gds.py
	@echo "gds: $@"
	@/usr/bin/time -f 'gds: %e s, %M KB' -o $(FINAL_DIR)/gds.time \
		$(PYTHON_EXE) flow/gds.py --def $< --platform $(PLATFORM_DIR) --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@cat $(FINAL_DIR)/gds.time
	@tail -3 $(FINAL_DIR)/gds.log

final: $(FINAL_DIR)/kumasi_tsq.gds
	ln -sfn $(RUN)/layout $(BUILD_DIR)/layout
	ln -sfn $(RUN)/final $(BUILD_DIR)/final

# Abstract and netlist of the finished layout. The timing models and SDC of the hand-off set are
# timed on sign-off's parasitics, so make handoff writes them once sign-off has run.
VIEWS_DIR := $(RUN_DIR)/views
$(VIEWS_DIR)/kumasi_tsq.lef: $(LAYOUT_DIR)/finish.odb flow/views.tcl flow/corners.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS_DIR)
	$(call layout_view,abstract)

views: $(VIEWS_DIR)/kumasi_tsq.lef

# A small picture of the finished layout
picture: $(FINAL_DIR)/kumasi_tsq.png

$(FINAL_DIR)/kumasi_tsq.png: $(FINAL_DIR)/kumasi_tsq.def flow/picture.tcl
	cd $(FINAL_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
		openroad -no_init -exit $(CURDIR)/flow/picture.tcl > picture.log 2>&1 || { tail -20 picture.log; exit 1; }

# Insertion delay and skew of every tree and crossing, at SS and FF, in both modes
CLOCK_STAGE ?= finish
clock-report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb scripts/clock_report.tcl
	$(call clock_report,$(CLOCK_STAGE))

# Hold cells of the finished layout, counted by the endpoints that they serve and the scene that
# needs them
.PHONY: hold-report
hold-report: $(LAYOUT_DIR)/finish.odb scripts/hold_report.tcl scripts/hold_report.py
	$(call hold_report)

# Floorplan and scan targets, on the placed design (or the DEF named) and the layout settings
FLOORPLAN_CHECK_DEF ?= $(LAYOUT_DIR)/place.def
FLOORPLAN_CHECK_FLAGS := $(if $(FLOW_GRADE_SETTINGS),--config $(FLOW_GRADE_SETTINGS) \
	--same-as $(BUILD_DIR)/$(ECO_RUN)/final/kumasi_tsq.def)
check-floorplan: $(LAYOUT_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --floorplan-def $(LAYOUT_DIR)/floorplan.def \
		--config flow/config.tcl $(FLOORPLAN_CHECK_FLAGS) \
		$(if $(FLOW_TRIAL_SETTINGS),--config $(FLOW_TRIAL_SETTINGS)) --lef-dir $(PLATFORM_DIR)/lef

equivalence: $(RUN_DIR)/equivalence/pass

# What CI runs on every landing: synthesis to placement, with the timing and floorplan checks
ci-flow: place check-floorplan

# Constraints and taps of the placed design against the sign-off limits of its own release
early: $(LAYOUT_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place.def --out $(BUILD_DIR)/signoff-early-$(RUN)

# Sign-off groups that need only the sources of the release: lock, design, testbench, coverage and mutants
CI_SIGNOFF_GROUPS := lock,design,bench,coverage,mutants
ci-signoff: $(RTL_LIST)
	signoff run $(SIGNOFF_CONFIG.$(RELEASE)) --only $(CI_SIGNOFF_GROUPS) --out $(BUILD_DIR)/signoff-ci-$(RELEASE)

# Own checks, each run against good and bad inputs
own-test:
	PYTHONDONTWRITEBYTECODE=1 /usr/bin/python3 -m pytest -v -p no:cacheprovider tests/scripts

# Checks on the RTL that read or drive the design's internals, so they stay out of the sign-off
# bench: the clock gate watch on the workload and phase runs, and the error register unit test
BENCH_DIR := $(BUILD_DIR)/own/bench
BENCH_CHECKS := gate-watch error-registers
.PHONY: $(BENCH_CHECKS) bench-checks

BENCH_FILES := $(SRC_ROOT)/tb/tsq_tb_ref.sv $(SRC_ROOT)/tb/tsq_tb.sv

gate-watch: $(RTL_LIST) $(RTL_SOURCES) $(BENCH_FILES) $(SRC_ROOT)/tb/tsq_gate_watch.sv
	@mkdir -p $(BENCH_DIR)
	@for test in workload phase; do \
		echo "gate-watch: $$test run, log in $(BENCH_DIR)/gate_watch_$$test.log"; \
		$(SIM_RUN) --top tsq_tb -f $(RTL_LIST) models/*.v $(BENCH_FILES) $(SRC_ROOT)/tb/tsq_gate_watch.sv \
			+test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/gate_watch_$$test.log 2>&1 \
			&& grep -q '^BENCH PASS' $(BENCH_DIR)/gate_watch_$$test.log \
			|| { grep -E 'gate watch|BENCH' $(BENCH_DIR)/gate_watch_$$test.log | tail -5; echo "gate-watch: FAIL $$test"; exit 1; }; \
		grep -E 'gate watch:' $(BENCH_DIR)/gate_watch_$$test.log | tail -1; \
	done; echo "gate-watch: PASS"

error-registers: $(RTL_LIST) $(SRC_ROOT)/tb/tsq_config_tb.sv
	@mkdir -p $(BENCH_DIR)
	@echo "error-registers: unit test of tsq_config, log in $(BENCH_DIR)/error_registers.log"
	@$(SIM_RUN) --top tsq_config_tb $(addprefix $(SRC_ROOT)/rtl/,tsq_pkg.sv tsq_clock_gate.sv tsq_sync2.sv tsq_config.sv) \
		models/asap7_cells.v $(SRC_ROOT)/tb/tsq_config_tb.sv > $(BENCH_DIR)/error_registers.log 2>&1 \
		&& grep -q '^BENCH PASS' $(BENCH_DIR)/error_registers.log \
		|| { tail -5 $(BENCH_DIR)/error_registers.log; echo "error-registers: FAIL"; exit 1; }
	@echo "error-registers: PASS"

bench-checks:
	@failed=""; \
	for check in $(BENCH_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "bench-checks: FAIL$$failed"; exit 1; fi; \
	echo "bench-checks: PASS"

# Other parts of the flow
-include model/model.mk
-include scripts/port_timing.mk
-include scripts/handoff.mk
-include tools/handoff.mk

# Own checks, on the routed netlist once it exists and on the latest placement until then
OWN_DIR := $(BUILD_DIR)/own
CHECK_NETLIST := $(firstword $(wildcard $(BUILD_DIR)/final/kumasi_tsq.v) $(BUILD_DIR)/layout/place.v)
CHECK_DEF := $(firstword $(wildcard $(BUILD_DIR)/final/kumasi_tsq.def) $(BUILD_DIR)/layout/place.def)
CHECK_SPEF := $(wildcard $(BUILD_DIR)/final/kumasi_tsq.spef)
OWN_CHECKS := scan-shift reset-x idle-power vt-share

.PHONY: $(OWN_CHECKS) own-checks

scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --out-dir $(OWN_DIR)/scan

reset-x: $(RTL_LIST)
	python3 scripts/reset_x.py --netlist $(CHECK_NETLIST) --source-root $(SRC_ROOT) --out-dir $(OWN_DIR)/reset

idle-power: $(RTL_LIST)
	python3 scripts/idle_power.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --source-root $(SRC_ROOT) \
		$(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --period-ns $(BENCH_PERIOD_NS) --out-dir $(OWN_DIR)/power

vt-share:
	python3 scripts/vt_share.py $(CHECK_NETLIST)

# Run every own check, then fail if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check on $(CHECK_NETLIST)"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Rebuild everything from the sources to GDS and the hand-off views, then run the sign-off
# command, the clock and hold reports, the floorplan check on the finished layout, the own checks,
# the bench checks and the exception list, and write the hand-off set. Every one of them runs, and
# the target fails at the end naming each that failed. make signoff signs off the release that
# RELEASE names: 1.0 here, 1.1 in eco/eco.mk.
# Use a fresh RUN (release by default for 1.0). SIGNOFF_FLAGS=--record renews runs/signoff.csv.
.PHONY: signoff signoff-1.0
signoff: signoff-$(RELEASE)

signoff-1.0: RUN := $(if $(filter command line,$(origin RUN)),$(RUN),$(BASE_RUN))
signoff-1.0:
	$(MAKE) --no-print-directory final views picture RUN=$(RUN) RELEASE=1.0
	@failed=""; \
	signoff run signoff/kumasi_tsq.toml -D run=$(RUN) --out $(BUILD_DIR)/signoff-$(RUN) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory clock-report RUN=$(RUN) RELEASE=1.0 || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory hold-report RUN=$(RUN) RELEASE=1.0 || failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory check-floorplan RUN=$(RUN) RELEASE=1.0 FLOORPLAN_CHECK_DEF=$(BUILD_DIR)/$(RUN)/final/kumasi_tsq.def \
		|| failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory own-checks RELEASE=1.0 || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory bench-checks RELEASE=1.0 || failed="$$failed bench-checks"; \
	$(MAKE) --no-print-directory check-exceptions RELEASE=1.0 || failed="$$failed check-exceptions"; \
	$(MAKE) --no-print-directory handoff RUN=$(RUN) RELEASE=1.0 || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff-check RUN=$(RUN) RELEASE=1.0 || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, sign-off command, clock and hold reports, floorplan check, own checks, bench checks, exception list and hand-off set"

include eco/eco.mk
include grade_1000/grade.mk
include compact/compact.mk
include compact_eco/compact_eco.mk
include low_power/low_power.mk
include corrections/corrections.mk
include mends/mends.mk
