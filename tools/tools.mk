# Kumasi-TSQ tool commands

SYNTH := gatesyn
PNR := laypnr
SIMULATOR := poppy
EQCHECK := eqcheck

# Threads, pinned so that runs repeat
SYNTH_THREADS := 8
PNR_THREADS := 8
OTHER_THREADS := 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64,\
	$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis of the release's RTL file list, with the functional constraints
$(SYNTH_DIR)/kumasi_tsq.v: $(RTL_LIST) $(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(SYNTH_SETTINGS)
	@echo "synthesis: $(SYNTH_DIR)"
	@mkdir -p $(SYNTH_DIR)
	@/usr/bin/time -f 'synthesis: %e s, %M KB' -o $(SYNTH_DIR)/synth.time \
		env SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SETTINGS=$(SYNTH_SETTINGS) $(SYNTH) tools/synth.tcl $(RTL_LIST) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/synth.time
	@grep -E 'FLOW-04[0-6]|^synth:' $(SYNTH_DIR)/synth.log

# A constraint that names nothing shows as one of these warnings when the layout reads the SDC
UNMATCHED_WARNINGS := STA-03(49|5[0-9]|6[0-9])|STA-0471

# One layout stage, run in the layout tool from its own folder: $(call layout_stage,STAGE)
define layout_stage
	@echo "layout: $(1)"
	@mkdir -p $(LAYOUT_DIR)
	@cd $(LAYOUT_DIR) && RUN_DIR=$(abspath $(LAYOUT_DIR)) PNR_THREADS=$(PNR_THREADS) \
		FLOW_NETLIST=$(abspath $(SYNTH_DIR))/kumasi_tsq.v FLOW_SDC=$(abspath $(SYNTH_DIR))/kumasi_tsq.sdc \
		/usr/bin/time -f '$(1): %e s, %M KB' -o $(1).time \
		$(PNR) -exit -no_init -threads $(PNR_THREADS) $(CURDIR)/flow/$(1).tcl > $(1).log 2>&1 \
		|| { tail -30 $(1).log; exit 1; }
	@cat $(LAYOUT_DIR)/$(1).time
	@! grep -E '$(UNMATCHED_WARNINGS)' $(LAYOUT_DIR)/$(1).log
endef

# Equivalence of the placed netlist with the RTL. The checker refuses a path through a link and
# inputs in its own folder, so it runs in the real folder with its inputs one level down. Scan
# shift is held off, and the scan outputs, which the RTL ties low, are left out of both sides.
EQ_DIR = $(RUN_DIR)/equivalence
$(EQ_DIR)/pass: $(LAYOUT_DIR)/place.odb
	@echo "equivalence: reference from the RTL"
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@$(SYNTH) ref --top kumasi_tsq $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v -f $(RTL_LIST) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@echo "equivalence: placed netlist without the scan outputs"
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r",\s*scan_out\)", ")", text, count=1); text = re.sub(r"\bscan_out,\s*", "", text, count=1); \
		open(sys.argv[2], "w").write(text.replace("output [7:0] scan_out;", "wire [7:0] scan_out;"))' \
		$(LAYOUT_DIR)/place.v $(EQ_DIR)/in/net.v
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'kumasi_tsq'" \
		"verilog_design2_top: 'kumasi_tsq'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk_core', 'clk_ring']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['$$(realpath $(SYNTH_DIR))/stages']" \
		"report_json: report.json" \
		"log_file: eqcheck.log" \
		"threads: $(OTHER_THREADS)" \
		"budget_wall_s: 3600" \
		> $(EQ_DIR)/job.yaml
	@echo "equivalence: proving the placed netlist against the RTL"
	@cd "$$(realpath $(EQ_DIR))" && /usr/bin/time -f 'equivalence: %e s, %M KB' -o eqcheck.time $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -20 eqcheck.out; exit 1; }
	@tail -3 $(EQ_DIR)/eqcheck.out
	@cat $(EQ_DIR)/eqcheck.time
	@touch $@

empty :=
space := $(empty) $(empty)
comma := ,

# One session of the view script on the finished layout, a corner at a time, or the abstract,
# netlist, parasitics and constraints: $(call layout_view,CORNER)
define layout_view
	@echo "views: $(1)"
	@cd $(LAYOUT_DIR) && RUN_DIR=$(abspath $(LAYOUT_DIR)) PNR_THREADS=$(PNR_THREADS) \
		FLOW_SDC=$(abspath $(SYNTH_DIR))/kumasi_tsq.sdc VIEW_CORNER=$(1) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
		/usr/bin/time -f 'views $(1): %e s, %M KB' -o views_$(1).time \
		$(PNR) -exit -no_init -threads $(PNR_THREADS) $(CURDIR)/flow/views.tcl > views_$(1).log 2>&1 \
		|| { tail -30 views_$(1).log; exit 1; }
	@cat $(LAYOUT_DIR)/views_$(1).time
endef

# The clock report on one stage's database, a session for each corner. Both corners run, and the
# target fails if either does.
define clock_report
	@cd $(LAYOUT_DIR) && status=0; for corner in slow fast; do \
		RUN_DIR=$(abspath $(LAYOUT_DIR)) PNR_THREADS=$(PNR_THREADS) FLOW_SDC=$(abspath $(SYNTH_DIR))/kumasi_tsq.sdc \
		CLOCK_STAGE=$(1) CLOCK_CORNER=$$corner \
		$(PNR) -exit -no_init -threads $(PNR_THREADS) $(CURDIR)/scripts/clock_report.tcl > clock_report_$$corner.log 2>&1 \
		|| status=1; grep -E '^(clock report|FIGURE|PASS|FAIL)' clock_report_$$corner.log; done; exit $$status
endef

# The hold report on the finished layout, a session for each corner, and then the tables from both.
# Both corners run, and the target fails if either does.
define hold_report
	@cd $(LAYOUT_DIR) && status=0; for corner in slow fast; do \
		RUN_DIR=$(abspath $(LAYOUT_DIR)) PNR_THREADS=$(PNR_THREADS) FLOW_SDC=$(abspath $(SYNTH_DIR))/kumasi_tsq.sdc \
		HOLD_CORNER=$$corner \
		$(PNR) -exit -no_init -threads $(PNR_THREADS) $(CURDIR)/scripts/hold_report.tcl > hold_report_$$corner.log 2>&1; \
		result=$$?; grep -E '^hold report' hold_report_$$corner.log; if [ $$result -ne 0 ]; then status=1; \
		grep -q '^hold report: FAIL' hold_report_$$corner.log || tail -3 hold_report_$$corner.log; fi; done; \
		if [ $$status -ne 0 ]; then echo "hold report: FAIL in a layout session, see hold_report_*.log"; exit 1; fi; \
		python3 $(CURDIR)/scripts/hold_report.py --layout-dir $(abspath $(LAYOUT_DIR)) --run $(RUN)
endef

# Simulator command line for the project's own checks, which add --top, the sources and plusargs.
# It is exported so that the check scripts and their tests find it.
SIM_RUN := $(SIMULATOR) sim --threads $(OTHER_THREADS) --build-threads $(OTHER_THREADS)
export SIM_RUN

# Switching activity of one window: {file} is the SAIF written, {scope} the instance and {from_ps}
# the start; the run ends the window.
SIM_ACTIVITY := --activity {file} --activity-scope {scope} --activity-from {from_ps}
export SIM_ACTIVITY

# Layout tool session for the window power script. Two sessions run side by side.
POWER_RUN := $(PNR) -exit -no_init -threads 2
export POWER_RUN
