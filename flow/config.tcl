# Kumasi-TSQ layout settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set power_net VDD
set ground_net VSS

# Libraries at the slow corner
set lib_groups {AO INVBUF OA SEQ SIMPLE}
set lib_vts {RVT LVT SLVT}

# Cells that placement repair may not use (kit bars, flops without a scan twin, SLVT logic)
set dont_use_cells {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
    *_ASAP7_75t_SL
}

# Floorplan
set target_utilization 0.52
set aspect_height_over_width 1.5
set core_margin 2.16
set macro_halo 2.0
set min_channel 15.0
set channel_shares {west 0.25 centre 0.40 east 0.35}

# Macro columns from west to east. Each entry is a column name, the side its pins face, and its
# wrappers from top to bottom. The edge columns sit flush with the core edge. W2 is split by a gap
# at the height of the packet pins, so that the descriptor, result and ROB buses cross it on every
# layer, and the counters stand under the tag context in E2 to make the gap 97 um tall.
set macro_columns {
    W1 east {u_rob0 u_rob1 u_rob2}
    W2 west {u_rob3 gap u_profile0 u_profile1}
    E2 east {u_retained0 u_retained1 u_tag_ctx u_counter0 u_counter1}
    E1 west {u_log0 u_log1 u_log2}
}

# Taps
set tap_distance 25.0
set row_min_width 14.0

# Pins
set west_pins {pkt_*}
set east_pins {lnk_* clk_link_out}
set north_pins {ring_* clk_ring rst_ring_n}
set south_pins {clk_core rst_n rst_link_n div_sync test_mode scan_en scan_in* scan_out*}
set centre_pin_span 4.0
set side_pin_layers {M6}
set edge_pin_layers {M5 M7}
set west_pin_span 104.0
set east_pin_span 100.0

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.6 pitch 5.4 offset 2.0}
set m6_strap {width 0.288 spacing 0.6 pitch 10.8 offset 2.0}
set m7_strap {width 0.544 spacing 1.0 pitch 10.8 offset 6.0}
set m8_strap {width 1.6 spacing 2.0 pitch 10.8 offset 4.0}
set m9_strap {width 1.6 spacing 2.0 pitch 10.8 offset 4.0}
set macro_m5_strap {width 0.12 spacing 0.6 pitch 2.16 offset 0.5}
set macro_m6_strap {width 0.288 spacing 0.6 pitch 5.4 offset 0.5}
set upper_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set supply_pin_layers {M9}

# Scan
set scan_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
set place_density 0.62

# Signals are routed from M2. Router jogs on M1 over a cell's pin widen the M1 around the cell's
# own V0 cut, which the kit's deck flags (V0.M1.AUX.3).
set signal_layers M2-M7

# Clock nets route on M4 to M7, whose resistance is a half to a third of M2's and M3's, because the
# wire from the root to the farthest registers sets the core tree's insertion delay
set clock_layers M4-M7

# Buffer for the outputs that placement leaves without one
set port_buffer BUFx3_ASAP7_75t_R

# Clock tree. The root cells are found by these names. Placement may resize the divider flops, so
# the cells that the delay chain was matched to are named here too.
set clock_root_cells {u_clocks/link_div_q u_clocks/pkt_div_q u_clocks/u_core_delay/* u_clocks/u_*_mux/*}
set clock_root_masters {u_clocks/link_div_q DFFHQNx2_ASAP7_75t_SL u_clocks/pkt_div_q DFFHQNx2_ASAP7_75t_SL}
set clock_muxes {core u_clocks/u_core_mux/u_cell link u_clocks/u_link_mux/u_cell
    pkt u_clocks/u_pkt_mux/u_cell ring u_clocks/u_ring_mux/u_cell}
set clock_gate_master ICG*
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_gate_radius 5.0
set gate_split_sinks 4000
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_spacing 90.0
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 50
set clock_sink_cluster 30
set balance_tolerance 15.0
set balance_step 22.0
set balance_rounds 10
set divided_latency_target 410.0
set sram_clock_lead 25.0

# Timing repair after the tree
set setup_margin 20
set hold_margin 5

# Hold repair may use the delay cells that the kit bars, which give more delay a cell than buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing. Between the west channel and the centre, the W2 macros block every layer up to M4, and
# M6 is the only horizontal layer left over them, so its reserve is kept small.
set route_layer_adjustments {M2-M7 0.2 M6 0.1}
set route_setup_margin 10
set route_electrical_margin 10
set route_hold_margin 0
set route_seeds {0 7 29}

# ECO on the extracted layout
set eco_setup_margin 0
set eco_hold_margin 8
set eco_electrical_margin 10

# Finish
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Settings of a speed grade other than the 800 MHz one, which change the settings above
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    puts "flow: speed grade settings from $::env(FLOW_GRADE_SETTINGS)"
    source $::env(FLOW_GRADE_SETTINGS)
}

# Trial settings of an experiment run, read last. A release run is built without them.
if {[info exists ::env(FLOW_TRIAL_SETTINGS)]} {
    puts "flow: trial settings from $::env(FLOW_TRIAL_SETTINGS)"
    source $::env(FLOW_TRIAL_SETTINGS)
}
