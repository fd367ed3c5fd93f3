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

RTL_SOURCES := $(shell cat rtl/files.f 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_SETTINGS := flow/config.tcl flow/load.tcl

.PHONY: all synth floorplan place check-floorplan equivalence ci-flow early ci-signoff own-test

all: place

include tools/tools.mk

# build/synth and build/layout point at the latest run's folders, where sign-off looks for them
synth: $(SYNTH_DIR)/kumasi_tsq.v
	ln -sfn $(RUN)/synth $(BUILD_DIR)/synth

# Layout stages, each from the database of the one before
$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_DIR)/kumasi_tsq.v flow/floorplan.tcl $(LAYOUT_SETTINGS)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/macros.odb: $(LAYOUT_DIR)/floorplan.odb flow/macros.tcl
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

floorplan: $(LAYOUT_DIR)/pdn.odb

place: $(LAYOUT_DIR)/place_timing.rpt synth
	ln -sfn $(RUN)/layout $(BUILD_DIR)/layout

# Floorplan and scan targets, on the placed design and the layout settings
check-floorplan: $(LAYOUT_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/place.def --floorplan-def $(LAYOUT_DIR)/floorplan.def \
		--config flow/config.tcl --lef-dir $(PLATFORM_DIR)/lef

equivalence: $(RUN_DIR)/equivalence/pass

# What CI runs on every landing: synthesis to placement, with the timing and floorplan checks
ci-flow: place check-floorplan

# Constraints and taps of the placed design against the sign-off limits
early: $(LAYOUT_DIR)/place.odb
	signoff run signoff/kumasi_tsq.toml --early $(LAYOUT_DIR)/place.def

# Sign-off groups that need only the sources: lock, design, testbench and mutants
ci-signoff:
	signoff run signoff/kumasi_tsq.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff-ci

# Own checks, each run against good and bad inputs
own-test:
	PYTHONDONTWRITEBYTECODE=1 /usr/bin/python3 -m pytest -v -p no:cacheprovider tests/scripts

# Other parts of the flow
-include model/model.mk
