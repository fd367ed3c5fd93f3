// Kumasi-TSQ packet input port
module tsq_pkt_in
  import tsq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic pkt_desc_valid,
  input  logic [DESC_FIELDS_W-1:0] pkt_desc_fields,
  input  logic [PKT_ID_W-1:0] pkt_desc_id,
  input  logic [PROFILE_W-1:0] pkt_desc_profile,
  output logic pkt_desc_ready,
  input  logic accept_ok,
  output logic head_valid,
  output logic [DESC_FIELDS_W-1:0] head_fields,
  output logic [PKT_ID_W-1:0] head_id,
  output logic [PROFILE_W-1:0] head_profile,
  input  logic head_take
);

  localparam int ENTRY_W = DESC_FIELDS_W + PKT_ID_W + PROFILE_W;

  logic gclk;
  logic push;
  logic pop;
  logic skid_valid;
  logic head_from_port;
  logic head_from_skid;
  logic skid_from_port;
  logic head_valid_next;
  logic skid_valid_next;
  logic [ENTRY_W-1:0] port_entry;
  logic [ENTRY_W-1:0] skid_entry;

  assign push = pkt_desc_valid & pkt_desc_ready;
  assign pop = head_take & head_valid;

  // The data gate opens on the port handshake itself, so the first
  // descriptor after an idle spell is written while the gate was closed.
  tsq_clock_gate u_gate (
    .clk(clk),
    .enable(push | head_take),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // steer into the head or the skid entry
  assign head_from_skid = pop & skid_valid;
  assign head_from_port = push & (~head_valid | (pop & ~skid_valid));
  assign skid_from_port = push & ~head_from_port;

  assign head_valid_next = head_from_port | head_from_skid | (head_valid & ~pop);
  assign skid_valid_next = skid_from_port | (skid_valid & ~pop);

  // occupancy and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pkt_desc_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      pkt_desc_ready <= accept_ok & ~skid_valid_next;
    end
  end

  // entry data
  assign port_entry = {pkt_desc_fields, pkt_desc_id, pkt_desc_profile};

  always_ff @(posedge gclk) begin
    if (head_from_skid)
      {head_fields, head_id, head_profile} <= skid_entry;
    else if (head_from_port)
      {head_fields, head_id, head_profile} <= port_entry;
    if (skid_from_port)
      skid_entry <= port_entry;
  end

endmodule
