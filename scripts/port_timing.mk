# Kumasi-TSQ port timing windows

# Timing windows at the link, packet, ring and south pins of the finished layout, at SS and FF in
# both modes, written to doc/link_timing.rst and doc/edge_timing.rst. PORT_SPEF_DIR may name the
# parasitics folder of a sign-off run of the same layout (SS.spef, FF.spef) to time on instead of
# the layout's eco.spef.
PORT_SPEF_DIR ?=

.PHONY: port-timing
port-timing: export override PORT_SPEF_DIR := $(if $(PORT_SPEF_DIR),$(abspath $(PORT_SPEF_DIR)))
port-timing: $(LAYOUT_DIR)/finish.odb $(LAYOUT_DIR)/eco.spef scripts/port_timing.tcl scripts/port_timing.py
	$(call port_timing)
