# Kumasi-TSQ port timing windows

PORT_SPEF_DIR ?=
PORT_NETLIST = $(FINAL_DIR)/kumasi_tsq.v
PORT_THREADS := 4
PORT_DOC_DIR ?= doc

# Time each mode and corner in an OpenSTA session of its own, on the finished netlist and a sign-off
# run's extraction of it (SS.spef and FF.spef in PORT_SPEF_DIR), then write the tables. Every
# session runs, and the target fails if any does.
.PHONY: port-timing
port-timing: export override PORT_SPEF_DIR := $(if $(PORT_SPEF_DIR),$(abspath $(PORT_SPEF_DIR)))
port-timing: scripts/port_timing.tcl scripts/port_timing.py $(CONSTRAINTS)
	@if [ -z "$(PORT_SPEF_DIR)" ]; then \
		echo "port timing: FAIL PORT_SPEF_DIR must name the parasitics folder of a sign-off run of this layout"; exit 1; fi
	@for file in $(PORT_NETLIST) $(PORT_SPEF_DIR)/SS.spef $(PORT_SPEF_DIR)/FF.spef; do \
		if [ ! -s $$file ]; then echo "port timing: FAIL there is no $$file"; exit 1; fi; done
	@mkdir -p $(LAYOUT_DIR)
	@cd $(LAYOUT_DIR) && status=0; for corner in slow fast; do for mode in func scan; do \
		session=port_timing_$${corner}_$$mode; \
		RUN_DIR=$(abspath $(LAYOUT_DIR)) PORT_NETLIST=$(abspath $(PORT_NETLIST)) PORT_CORNER=$$corner PORT_MODE=$$mode \
		sta -no_splash -no_init -threads $(PORT_THREADS) -exit $(CURDIR)/scripts/port_timing.tcl > $$session.log 2>&1; \
		result=$$?; grep -E '^port timing: ((func|scan) mode|parasitics|.* counts from|[0-9]+ rows|FAIL)' $$session.log; \
		if [ $$result -ne 0 ]; then status=1; grep -q '^port timing: FAIL' $$session.log || tail -3 $$session.log; fi; \
		done; done; \
		if [ $$status -ne 0 ]; then echo "port timing: FAIL in a timing session, see port_timing_*.log"; exit 1; fi; \
		python3 $(CURDIR)/scripts/port_timing.py --layout-dir $(abspath $(LAYOUT_DIR)) --run $(RUN) --release $(RELEASE) --doc-dir $(CURDIR)/$(PORT_DOC_DIR)

# Compare the windows with sign-off's slack on the same pins. Sign-off counts most budgets from the
# register that its mean-arrival helper picked, so each mode and corner gets an OpenSTA session of
# its own, loaded as sign-off's, to measure that register's clock arrival. The tables and sign-off's
# outputs are read first, so a missing input fails before the sessions start.
PORT_SIGNOFF_DIR ?=
PORT_ARRIVALS = $(foreach session,slow_func slow_scan fast_func fast_scan,$(abspath $(LAYOUT_DIR))/port_compare_$(session).tsv)

.PHONY: port-compare
port-compare: export override PORT_SIGNOFF_DIR := $(if $(PORT_SIGNOFF_DIR),$(abspath $(PORT_SIGNOFF_DIR)))
port-compare: scripts/port_compare.tcl scripts/port_compare.py scripts/port_timing.py $(CONSTRAINTS)
	@if [ -z "$(PORT_SIGNOFF_DIR)" ]; then \
		echo "port compare: FAIL PORT_SIGNOFF_DIR must name a sign-off run of this layout"; exit 1; fi
	@python3 scripts/port_compare.py --layout-dir $(abspath $(LAYOUT_DIR)) --signoff-dir $(PORT_SIGNOFF_DIR) --inputs-only
	@cd $(LAYOUT_DIR) && status=0; for corner in slow fast; do for mode in func scan; do \
		session=port_compare_$${corner}_$$mode; \
		COMPARE_CORNER=$$corner COMPARE_MODE=$$mode COMPARE_SIGNOFF_DIR=$(PORT_SIGNOFF_DIR) \
		COMPARE_ARRIVALS=$(abspath $(LAYOUT_DIR))/$$session.tsv \
		sta -no_splash -no_init -threads $(PORT_THREADS) -exit $(CURDIR)/scripts/port_compare.tcl > $$session.log 2>&1; \
		result=$$?; grep -E '^port compare: ' $$session.log; \
		if [ $$result -ne 0 ]; then status=1; grep -q '^port compare: FAIL' $$session.log || tail -3 $$session.log; fi; \
		done; done; \
		if [ $$status -ne 0 ]; then echo "port compare: FAIL in a timing session, see port_compare_*.log"; exit 1; fi
	@python3 scripts/port_compare.py --layout-dir $(abspath $(LAYOUT_DIR)) --signoff-dir $(PORT_SIGNOFF_DIR) \
		--arrivals $(PORT_ARRIVALS) --pins $(abspath $(LAYOUT_DIR))/port_compare.tsv
