# Kumasi-TSQ scan shift mode

source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [info script]]

# The functional core period in ps, from CORE_PERIOD_PS as in the functional mode; it bounds the
# reset inputs below. The shift clock is the same in every speed grade.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: the core period has no default"
}
set core_period $::env(CORE_PERIOD_PS)

# Shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Hold test_mode high so that every clock mux, the ring mux too, selects the delayed core clock and
# all registers shift on clk_core.
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en high so that scan flops shift and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# In shift the link mux drives the delayed core clock out on clk_link_out, which stays a clock pin.
create_generated_clock -name clk_link_fwd -source [get_ports clk_core] -master_clock clk_core -divide_by 1 \
    [get_ports clk_link_out]
set_clock_uncertainty -setup 300 [get_clocks clk_link_fwd]
set_clock_uncertainty -hold 10 [get_clocks clk_link_fwd]

source [file join $constraints_dir kumasi_tsq_common.sdc]

# Every port against the shift clock
set inputs [get_ports -filter "direction == input" {pkt_* lnk_* ring_* div_sync rst_* test_mode scan_en scan_in[*]}]
set outputs [get_ports -filter "direction == output" {pkt_* lnk_* ring_* scan_out[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# The reset inputs stay asynchronous in shift and feed only two-flop synchronizers, so their path is
# bounded to one core period of the functional clock.
set reset_inputs [get_ports {rst_n rst_link_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# A synchronizer's first stage has no hold relation to the reset input.
set_false_path -hold -from $reset_inputs
