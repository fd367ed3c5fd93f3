// Kumasi-TSQ four-state reset bench
`timescale 1ns/1ps

module reset_tb;

  logic                 clk_core = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 rst_link_n = 1'b0;
  logic                 div_sync = 1'b0;
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in = '0;
  logic [7:0]           scan_out;
  logic                 pkt_desc_valid = 1'b0;
  logic                 pkt_desc_ready;
  logic [511:0]         pkt_desc_fields = '0;
  logic [23:0]          pkt_desc_id = '0;
  logic [5:0]           pkt_desc_profile = '0;
  logic                 pkt_res_valid;
  logic                 pkt_res_ready = 1'b1;
  logic [223:0]         pkt_res_data;
  logic                 clk_link_out;
  logic                 lnk_tx_valid;
  logic [383:0]         lnk_tx_word;
  logic                 lnk_rx_valid = 1'b0;
  logic [127:0]         lnk_rx_word = '0;
  logic                 clk_ring = 1'b0;
  logic                 rst_ring_n = 1'b0;
  logic                 ring_in_valid = 1'b0;
  logic [15:0]          ring_in_data = '0;
  logic                 ring_out_valid;
  logic [15:0]          ring_out_data;

  kumasi_tsq dut (.*);

  // clocks as the testbench runs them
  always #0.625 clk_core = ~clk_core;

  initial begin
    #3.37;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // All three resets are low from time 0. The alignment pulse comes in core cycle 2 and the resets
  // are released together in core cycle 64. Outputs are checked from core cycle 32, which is more
  // than 8 core cycles after the pulse and 3 ring cycles after the ring reset.
  localparam int PULSE_CYCLE = 2;
  localparam int CHECK_CYCLE = 32;
  localparam int RELEASE_CYCLE = 64;
  localparam int OUTPUTS = 6;

  int end_cycle = 4400;
  int last_unknown [OUTPUTS];
  int unknown_count = 0;
  int ready_cycle = -1;
  string names [OUTPUTS] = '{"pkt_desc_ready", "pkt_res_valid", "lnk_tx_valid", "ring_out_valid", "clk_link_out",
                             "scan_out"};

  function automatic logic [7:0] control_value(input int index);
    case (index)
      0: return {7'd0, pkt_desc_ready};
      1: return {7'd0, pkt_res_valid};
      2: return {7'd0, lnk_tx_valid};
      3: return {7'd0, ring_out_valid};
      4: return {7'd0, clk_link_out};
      default: return scan_out;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", end_cycle));
    for (int i = 0; i < OUTPUTS; i++) last_unknown[i] = -1;
    $display("reset_tb: pulse in cycle %0d, checks from cycle %0d, release in cycle %0d, end in cycle %0d",
             PULSE_CYCLE, CHECK_CYCLE, RELEASE_CYCLE, end_cycle);

    // sample the control outputs and drive the inputs at each falling edge
    for (int cycle = 0; cycle < end_cycle; cycle++) begin
      @(negedge clk_core);
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control_value(i))) begin
          last_unknown[i] = cycle;
          if (cycle >= CHECK_CYCLE) begin
            unknown_count++;
            if (unknown_count <= 10) $display("RESET unknown %s = %b in cycle %0d", names[i], control_value(i), cycle);
          end
        end
      end
      if (ready_cycle < 0 && pkt_desc_ready === 1'b1) ready_cycle = cycle;
      div_sync = (cycle == PULSE_CYCLE);
      if (cycle == RELEASE_CYCLE) begin
        rst_n = 1'b1;
        rst_link_n = 1'b1;
        rst_ring_n = 1'b1;
      end
    end

    for (int i = 0; i < OUTPUTS; i++) $display("RESET known %s from cycle %0d", names[i], last_unknown[i] + 1);
    $display("RESET ready cycle %0d", ready_cycle);
    $display("RESET unknown samples %0d", unknown_count);
    $display("reset_tb: done");
    $finish;
  end

endmodule
