# Kumasi-TSQ functional mode

source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [info script]]

# The core period in ps comes from CORE_PERIOD_PS, which each speed grade's sign-off configuration
# sets as a mode variable and the build passes to every tool: 1250 for the 800 MHz grade, 1000 for
# the 1 GHz grade. The divided periods, the setup uncertainties (3% of each period) and the bounds of
# one core period follow from it here; the port budgets are absolute and do not.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: the core period has no default"
}
set core_period $::env(CORE_PERIOD_PS)

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {$core_period * 3 / 100.0}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Divided clock roots
set link_root [get_pins -of_objects [get_cells u_clocks/u_link_mux/u_cell] -filter "direction == output"]
set pkt_root [get_pins -of_objects [get_cells u_clocks/u_pkt_mux/u_cell] -filter "direction == output"]

# The divided clocks are defined at their clock mux outputs, the roots of their trees, because a
# generated clock on the divider flop itself stops the tree builder. Their latency counts from the
# clk_core pin through the divider flop, as the core tree's does through its matched delay cell and mux.
create_generated_clock -name clk_link -source [get_ports clk_core] -master_clock clk_core -divide_by 2 $link_root
set_clock_uncertainty -setup [expr {2 * $core_period * 3 / 100.0}] [get_clocks clk_link]
set_clock_uncertainty -hold 10 [get_clocks clk_link]

# The packet clock is defined at its mux output in the same way.
create_generated_clock -name clk_pkt -source [get_ports clk_core] -master_clock clk_core -divide_by 4 $pkt_root
set_clock_uncertainty -setup [expr {4 * $core_period * 3 / 100.0}] [get_clocks clk_pkt]
set_clock_uncertainty -hold 10 [get_clocks clk_pkt]

# Forwarded link clock, against which the PHY times the link ports
create_generated_clock -name clk_link_fwd -source $link_root -master_clock clk_link -divide_by 1 [get_ports clk_link_out]
set_clock_uncertainty -setup [expr {2 * $core_period * 3 / 100.0}] [get_clocks clk_link_fwd]
set_clock_uncertainty -hold 10 [get_clocks clk_link_fwd]

# Register ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# Hold test_mode low so that every clock mux selects its functional clock.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low so that scan flops capture and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir kumasi_tsq_common.sdc]

# Packet edge, against the packet clock at its mean arrival
set pkt_inputs [get_ports -filter "direction == input" pkt_*]
set pkt_outputs [get_ports -filter "direction == output" pkt_*]
set outside [at_mean_arrival clk_pkt]
set_input_delay {*}$outside -max 2250 $pkt_inputs
set_input_delay {*}$outside -min 0 $pkt_inputs
set_output_delay {*}$outside -max 2500 $pkt_outputs
set_output_delay {*}$outside -min 0 $pkt_outputs

# Link edge, against the forwarded clock at its pin
set link_inputs [get_ports -filter "direction == input" lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set_input_delay -clock clk_link_fwd -max 1000 $link_inputs
set_input_delay -clock clk_link_fwd -min 0 $link_inputs
set_output_delay -clock clk_link_fwd -max 1000 $link_outputs
set_output_delay -clock clk_link_fwd -min 0 $link_outputs

# Ring edge
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 5000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# South edge: divider sync, resets, test and scan pins
set core_inputs [get_ports {div_sync rst_n rst_link_n rst_ring_n test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Each reset input is asynchronous and feeds only the first stage of a two-flop synchronizer, so
# its path is bounded to one core period instead of timed against a clock.
set reset_inputs [get_ports {rst_n rst_link_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# A synchronizer's first stage has no hold relation to the reset input.
set_false_path -hold -from $reset_inputs

# The ring node hands commands to the core by a four-phase request and acknowledge through two-flop
# synchronizers, with the command held stable while the request is high. Bound it to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The core returns the acknowledge, status and read data the same way, held stable while the
# acknowledge is high.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# clk_ring is asynchronous to clk_core, so hold between them has no meaning at the synchronizers.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Likewise in the other direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
