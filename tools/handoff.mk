# Kumasi-TSQ hand-off tool steps

# Sessions that time the finished layout on sign-off's parasitics
$(VIEWS_DIR)/kumasi_tsq_func.sdc $(VIEWS_DIR)/kumasi_tsq_slow.lib $(VIEWS_DIR)/kumasi_tsq_scan_slow.lib: \
	export VIEW_SPEF_DIR := $(abspath $(HANDOFF_SPEF_DIR))

# Constraints of both modes as the timer holds them once the layout tool has read them on the
# finished layout, in one session
$(VIEWS_DIR)/kumasi_tsq_func.sdc: $(LAYOUT_DIR)/finish.odb $(HANDOFF_SPEF_RECORD) flow/views.tcl \
		flow/corners.tcl $(CONSTRAINTS)
	$(call layout_view,constraints)

# Timing models of the functional mode at SS, TT and FF and of the scan mode at SS and FF, a
# session each, from the copies of the constraints that the abstract session keeps
$(VIEWS_DIR)/kumasi_tsq_slow.lib: $(LAYOUT_DIR)/finish.odb $(VIEWS_DIR)/kumasi_tsq.lef $(HANDOFF_SPEF_RECORD) \
		flow/views.tcl $(CONSTRAINTS)
	$(call layout_view,slow)
	$(call layout_view,typical)
	$(call layout_view,fast)

$(VIEWS_DIR)/kumasi_tsq_scan_slow.lib: $(LAYOUT_DIR)/finish.odb $(VIEWS_DIR)/kumasi_tsq.lef $(HANDOFF_SPEF_RECORD) \
		flow/views.tcl $(CONSTRAINTS)
	$(call layout_view,scan_slow)
	$(call layout_view,scan_fast)

# Write the views that the hand-off set needs from the finished layout as it stands. The layout
# is marked old, so that a source changed since the run never starts a new layout. The sessions
# take four threads, so that they can run beside a layout run.
.PHONY: handoff-views
handoff-views:
	$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/finish.odb RUN=$(RUN) PNR_THREADS=$(OTHER_THREADS) \
		$(VIEWS_DIR)/kumasi_tsq.lef $(VIEWS_DIR)/kumasi_tsq_func.sdc $(VIEWS_DIR)/kumasi_tsq_slow.lib \
		$(VIEWS_DIR)/kumasi_tsq_scan_slow.lib
