# Kumasi-TSQ hand-off tool steps

# Parasitics of the finished layout, a file for each corner, in one session of the layout tool
$(VIEWS_DIR)/kumasi_tsq_slow.spef: $(LAYOUT_DIR)/finish.odb scripts/parasitics.tcl
	@echo "views: parasitics"
	@mkdir -p $(VIEWS_DIR)
	@cd $(VIEWS_DIR) && RUN_DIR=$(abspath $(LAYOUT_DIR)) PNR_THREADS=$(PNR_THREADS) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
		/usr/bin/time -f 'views parasitics: %e s, %M KB' -o parasitics.time \
		$(PNR) -exit -no_init -threads $(PNR_THREADS) $(CURDIR)/scripts/parasitics.tcl > parasitics.log 2>&1 \
		|| { tail -30 parasitics.log; exit 1; }
	@cat $(VIEWS_DIR)/parasitics.time

# Constraints of both modes as the timer holds them once the layout tool has read them on the
# finished layout and its hand-off parasitics, in one session
$(VIEWS_DIR)/kumasi_tsq_func.sdc: $(LAYOUT_DIR)/finish.odb $(VIEWS_DIR)/kumasi_tsq_slow.spef flow/views.tcl \
		flow/corners.tcl $(CONSTRAINTS)
	$(call layout_view,constraints)

# Timing models of the scan mode at SS and FF, a session each, from the copies of the constraints
# that the abstract session keeps
$(VIEWS_DIR)/kumasi_tsq_scan_slow.lib: $(LAYOUT_DIR)/finish.odb $(VIEWS_DIR)/kumasi_tsq.lef flow/views.tcl $(CONSTRAINTS)
	$(call layout_view,scan_slow)
	$(call layout_view,scan_fast)

# Write the views that the hand-off set needs from the finished layout as it stands. The layout
# is marked old, so that a source changed since the run never starts a new layout. The sessions
# take four threads, so that they can run beside a layout run.
.PHONY: handoff-views
handoff-views:
	$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/finish.odb RUN=$(RUN) PNR_THREADS=$(OTHER_THREADS) \
		$(VIEWS_DIR)/kumasi_tsq.lef $(VIEWS_DIR)/kumasi_tsq_slow.spef $(VIEWS_DIR)/kumasi_tsq_func.sdc \
		$(VIEWS_DIR)/kumasi_tsq_scan_slow.lib
