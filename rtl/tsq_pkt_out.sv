// Kumasi-TSQ packet output port
module tsq_pkt_out
  import tsq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  output logic pkt_res_valid,
  output logic [RES_W-1:0] pkt_res_data,
  input  logic pkt_res_ready,
  input  logic push,
  input  logic [RES_W-1:0] push_data,
  output logic space
);

  logic gclk;
  logic pop;
  logic skid_valid;
  logic head_from_push;
  logic head_from_skid;
  logic skid_from_push;
  logic head_valid_next;
  logic skid_valid_next;
  logic [RES_W-1:0] skid_data;

  assign pop = pkt_res_valid & pkt_res_ready;

  tsq_clock_gate u_gate (
    .clk(clk),
    .enable(push | pop),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // steer into the head or the skid entry
  assign head_from_skid = pop & skid_valid;
  assign head_from_push = push & (~pkt_res_valid | (pop & ~skid_valid));
  assign skid_from_push = push & ~head_from_push;

  assign head_valid_next = head_from_push | head_from_skid | (pkt_res_valid & ~pop);
  assign skid_valid_next = skid_from_push | (skid_valid & ~pop);

  // occupancy and space
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_res_valid <= 1'b0;
      skid_valid <= 1'b0;
      space <= 1'b0;
    end else begin
      pkt_res_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      space <= ~skid_valid_next;
    end
  end

  // result data
  always_ff @(posedge gclk) begin
    if (head_from_skid)
      pkt_res_data <= skid_data;
    else if (head_from_push)
      pkt_res_data <= push_data;
    if (skid_from_push)
      skid_data <= push_data;
  end

endmodule
