// Kumasi-TSQ scan shift bench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;

  logic                 clk_core = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 rst_link_n = 1'b1;
  logic                 div_sync = 1'b0;
  logic                 test_mode = 1'b1;
  logic                 scan_en = 1'b1;
  logic [CHAINS-1:0]    scan_in = '0;
  logic [CHAINS-1:0]    scan_out;
  logic                 pkt_desc_valid = 1'b0;
  logic                 pkt_desc_ready;
  logic [511:0]         pkt_desc_fields = '0;
  logic [23:0]          pkt_desc_id = '0;
  logic [5:0]           pkt_desc_profile = '0;
  logic                 pkt_res_valid;
  logic                 pkt_res_ready = 1'b0;
  logic [223:0]         pkt_res_data;
  logic                 clk_link_out;
  logic                 lnk_tx_valid;
  logic [383:0]         lnk_tx_word;
  logic                 lnk_rx_valid = 1'b0;
  logic [127:0]         lnk_rx_word = '0;
  logic                 clk_ring = 1'b0;
  logic                 rst_ring_n = 1'b1;
  logic                 ring_in_valid = 1'b0;
  logic [15:0]          ring_in_data = '0;
  logic                 ring_out_valid;
  logic [15:0]          ring_out_data;

  kumasi_tsq dut (.*);

  // shift clock, 10 ns
  always #5.0 clk_core = ~clk_core;

  // Each chain gets its own pseudo-random pattern, then zeros until the pattern has left the chain
  int pattern_cycles = 256;
  int total_cycles = 4096;
  logic [15:0] lfsr [CHAINS];
  logic [CHAINS-1:0] drive;

  initial begin
    void'($value$plusargs("pattern=%d", pattern_cycles));
    void'($value$plusargs("cycles=%d", total_cycles));
    for (int i = 0; i < CHAINS; i++) lfsr[i] = 16'hACE1 + 16'(i * 40503);
    $display("scan_tb: %0d chains, pattern %0d cycles, %0d cycles in all", CHAINS, pattern_cycles, total_cycles);

    // sample the outputs and drive the inputs at each falling edge
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk_core);
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = {lfsr[i][14:0], lfsr[i][15] ^ lfsr[i][13] ^ lfsr[i][12] ^ lfsr[i][10]};
        drive[i] = (cycle < pattern_cycles) ? lfsr[i][0] : 1'b0;
      end
      scan_in = drive;
      $display("SCAN %0d %b %b", cycle, scan_out, drive);
    end
    $display("scan_tb: done");
    $finish;
  end

endmodule
