# Kumasi-TSQ port reset watch

.PHONY: port-reset-watch

# The watch binds into kumasi_tsq and reads the resets behind the packet ports, so it stays out of
# sign-off. It runs the port_reset case, which drops rst_n at every offset in the packet cycle with
# both packet ports busy, and the resets run. Each log must end in BENCH PASS and hold the watch's
# own report, so that a build without the watch fails.
PORT_RESET_RUNS := port_reset resets

port-reset-watch: $(RTL_LIST) $(RTL_SOURCES) $(BENCH_FILES) $(SRC_ROOT)/tb/tsq_port_reset_watch.sv
	@mkdir -p $(BENCH_DIR)
	@for test in $(PORT_RESET_RUNS); do \
		log=$(BENCH_DIR)/port_reset_watch_$$test.log; \
		echo "port-reset-watch: $$test run, log in $$log"; \
		$(SIM_RUN) --top tsq_tb -f $(RTL_LIST) models/*.v $(BENCH_FILES) $(SRC_ROOT)/tb/tsq_port_reset_watch.sv \
			+test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log && grep -q 'port reset watch: ' $$log \
			|| { grep -E 'port reset watch|BENCH|Error' $$log | tail -5; echo "port-reset-watch: FAIL $$test"; exit 1; }; \
		grep -E 'port reset watch:' $$log | tail -1; \
	done; echo "port-reset-watch: PASS"

ifeq ($(RELEASE),4.1)
BENCH_CHECKS += port-reset-watch
endif
