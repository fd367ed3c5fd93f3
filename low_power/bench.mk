# Kumasi-TSQ read data watch

.PHONY: read-watch

# A gated macro keeps its read data until its next access, so a capture one cycle late passes with
# the locked models whenever that cycle has no access. The watch runs the bench with strict copies
# of the models, whose read data is x from the first core clock edge after the read. It stays out
# of sign-off because the copies name the bench's clock, and it reads the sources of release 4.0,
# 4.1 or 4.2 as they stand, so build them first. Run it as make read-watch RELEASE=4.0 (or 4.1 or
# 4.2), with READ_WATCH_SRC set to check another copy of the sources.
READ_WATCH_SRC ?= $(LOW_POWER_SRC)
READ_WATCH_DIR ?= $(BENCH_DIR)/read_watch
READ_WATCH_RUNS := workload resets ring mixed

read-watch:
	@case "$(RELEASE)" in 4.0|4.1|4.2) ;; *) echo "read-watch: FAIL the macro gates are in releases 4.0 to 4.2 only, run it with RELEASE=4.0, 4.1 or 4.2"; exit 1;; esac
	@test -f $(READ_WATCH_SRC)/files.f -a -f $(READ_WATCH_SRC)/tb/tsq_tb.sv \
		|| { echo "read-watch: FAIL no sources in $(READ_WATCH_SRC), build them with make low-power-sources"; exit 1; }
	@mkdir -p $(READ_WATCH_DIR)
	python3 scripts/strict_models.py --out-dir $(READ_WATCH_DIR)/models
	@for test in $(READ_WATCH_RUNS); do \
		echo "read-watch: $$test run, log in $(READ_WATCH_DIR)/$$test.log"; \
		start=$$(date +%s); \
		$(SIM_RUN) --top tsq_tb -f $(READ_WATCH_SRC)/files.f models/asap7_cells.v $(READ_WATCH_DIR)/models/*.v \
			$(READ_WATCH_SRC)/tb/tsq_tb_ref.sv $(READ_WATCH_SRC)/tb/tsq_tb.sv \
			+test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(READ_WATCH_DIR)/$$test.log 2>&1 \
			&& grep -q '^BENCH PASS' $(READ_WATCH_DIR)/$$test.log \
			|| { grep -E 'BENCH' $(READ_WATCH_DIR)/$$test.log | tail -3; echo "read-watch: FAIL $$test"; exit 1; }; \
		echo "read-watch: $$test passed in $$(( $$(date +%s) - start )) s"; \
	done; echo "read-watch: PASS"
