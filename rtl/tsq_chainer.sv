// Second-request chainer

module tsq_chainer
  import tsq_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_rsp,
  input  logic                 rst,
  input  logic [1:0]           phase,
  input  logic                 phase_valid,
  input  logic                 test_enable,
  output logic                 busy,

  // from the matcher, in phases 0 and 2
  input  logic                 request,
  input  logic [7:0]           tag,
  input  logic [3:0]           gen,
  input  logic [5:0]           profile,
  input  logic [3:0]           search_table,
  input  logic [4:0]           key_length,
  input  logic [22:0]          index,
  input  logic [255:0]         retained_rdata,

  // to the issue arbiter
  output logic                 chain_valid,
  output logic [7:0]           chain_tag,
  output logic [351:0]         chain_word
);

  // Only responses from the link reach stage 4 in phases 0 and 2.
  logic load;
  assign load = phase_valid & ~phase[0];

  always_ff @(posedge clk_rsp) begin
    if (rst)
      chain_valid <= 1'b0;
    else if (load)
      chain_valid <= request;
  end

  // build the second request
  logic clk_word;

  tsq_clock_gate u_word_gate (
    .clk         (clk_core),
    .enable      (load & request),
    .test_enable (test_enable),
    .gclk        (clk_word)
  );

  always_ff @(posedge clk_word) begin
    chain_tag <= tag;
    chain_word <= {REQ_SECOND, tag, gen, profile, search_table, key_length, 1'b0,
                   9'h0, index, retained_rdata, 32'h0};
  end

  assign busy = chain_valid;

endmodule
