// Kumasi-TSQ clock root and resets
module tsq_clocks (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_n,
  input  logic rst_link_n,
  input  logic rst_ring_n,
  input  logic div_sync,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_clk,
  output logic link_clk,
  output logic pkt_clk,
  output logic ring_clk,
  output logic [1:0] phase,
  output logic phase_valid,
  output logic core_rst,
  output logic pkt_rst,
  output logic link_rst,
  output logic link_down,
  output logic ring_rst,
  output logic sync_slip
);

  logic core_delayed;
  logic link_div_qn;
  logic pkt_div_qn;
  logic sync_pulse;
  logic [1:0] align;
  logic [1:0] align_next;
  logic [1:0] phase_next;
  logic slip;
  logic rst_n_synced;
  logic rst_link_n_synced;
  logic rst_ring_n_synced;
  logic release_slot;
  logic link_slot;
  logic link_release;

  // core clock through the matched delay
  tsq_clock_delay u_core_delay (
    .clk_in(clk_core),
    .clk_out(core_delayed)
  );

  tsq_clock_mux u_core_mux (
    .clk0(core_delayed),
    .clk1(core_delayed),
    .select(test_mode),
    .clk_out(core_clk)
  );

  // Each divider flop stores the complement of the level that its clock has
  // in the next cycle, so that QN drives the mux with no inverter between.
  DFFHQNx2_ASAP7_75t_SL link_div_q (
    .CLK(clk_core),
    .D(phase_next[0]),
    .QN(link_div_qn)
  );

  DFFHQNx2_ASAP7_75t_SL pkt_div_q (
    .CLK(clk_core),
    .D(phase_next[1]),
    .QN(pkt_div_qn)
  );

  // divided and ring clock roots
  tsq_clock_mux u_link_mux (
    .clk0(link_div_qn),
    .clk1(core_delayed),
    .select(test_mode),
    .clk_out(link_clk)
  );

  tsq_clock_mux u_pkt_mux (
    .clk0(pkt_div_qn),
    .clk1(core_delayed),
    .select(test_mode),
    .clk_out(pkt_clk)
  );

  tsq_clock_mux u_ring_mux (
    .clk0(clk_ring),
    .clk1(core_delayed),
    .select(test_mode),
    .clk_out(ring_clk)
  );

  // register the alignment pulse
  always_ff @(posedge core_clk) begin
    sync_pulse <= div_sync;
  end

  // The alignment count restarts at 0 after every pulse, in reset or not.
  // The phase follows it in reset. Outside reset the phase waits while the
  // two differ, which repeats phase p for p + 1 cycles after a pulse in
  // phase p, and a pulse in phase 3 finds them equal.
  assign align_next = sync_pulse ? 2'd0 : align + 2'd1;

  always_comb begin
    if (core_rst)
      phase_next = align_next;
    else if (sync_pulse)
      phase_next = (phase == 2'd3) ? 2'd0 : phase;
    else if (phase == align)
      phase_next = phase + 2'd1;
    else
      phase_next = phase;
  end

  always_ff @(posedge core_clk) begin
    align <= align_next;
    phase <= phase_next;
    phase_valid <= core_rst | (phase_next != phase);
  end

  // hold the slip pulse for one valid cycle
  assign slip = sync_pulse & ~core_rst & (phase != 2'd3);

  always_ff @(posedge core_clk) begin
    if (core_rst)
      sync_slip <= 1'b0;
    else if (slip)
      sync_slip <= 1'b1;
    else if (phase_valid)
      sync_slip <= 1'b0;
  end

  // synchronize the resets
  tsq_sync2 u_rst_sync (
    .clk(core_clk),
    .d(rst_n),
    .q(rst_n_synced)
  );

  tsq_sync2 u_link_sync (
    .clk(core_clk),
    .d(rst_link_n),
    .q(rst_link_n_synced)
  );

  tsq_sync2 u_ring_sync (
    .clk(ring_clk),
    .d(rst_ring_n),
    .q(rst_ring_n_synced)
  );

  assign ring_rst = ~rst_ring_n_synced;

  // The link state goes to the core straight from its synchronizer. In the
  // core cycle after edge c it shows rst_link_n as sampled at edge c - 1, so
  // a response in the core receive register can be judged by the state at
  // the link edge that captured it.
  assign link_down = ~rst_link_n_synced;

  // Core, packet and link leave reset together at the edge that starts
  // phase 0. The packet and link resets change only at the ends of phases 0
  // and 2, never at an edge of their own clocks.
  assign release_slot = phase_valid & (phase == 2'd2);
  assign link_slot = phase_valid & ~phase[0];
  assign link_release = link_slot & rst_n_synced & rst_link_n_synced & (phase[1] | ~core_rst);

  always_ff @(posedge core_clk) begin
    if (!rst_n_synced)
      core_rst <= 1'b1;
    else if (release_slot)
      core_rst <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (link_slot && !rst_n_synced)
      pkt_rst <= 1'b1;
    else if (release_slot)
      pkt_rst <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (link_slot && !(rst_n_synced && rst_link_n_synced))
      link_rst <= 1'b1;
    else if (link_release)
      link_rst <= 1'b0;
  end

  // The packet and link domains leave reset at the edge where the core does,
  // and never before it. The link may stay in reset longer, held by rst_link_n.
  assert property (@(posedge core_clk) $fell(core_rst) |-> !pkt_rst && (!link_rst || !rst_link_n_synced))
    else $error("packet or link domain still in reset when the core left it");
  assert property (@(posedge core_clk) $fell(pkt_rst) |-> !core_rst)
    else $error("packet domain left reset before the core");
  assert property (@(posedge core_clk) $fell(link_rst) |-> !core_rst)
    else $error("link domain left reset before the core");

endmodule
