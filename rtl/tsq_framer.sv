// Transmit framer

module tsq_framer
  import tsq_pkg::*;
(
  input  logic                 clk_link,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 issue_valid,
  input  logic [351:0]         issue_word,
  output logic                 lnk_tx_valid,
  output logic [REQ_W-1:0]     lnk_tx_word
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // Build the CRC as one XOR tree per bit so that synthesis sees a balanced form.
  function automatic logic [31:0][351:0] crc_matrix();
    logic [31:0][351:0] state;
    logic [351:0]       feedback;
    for (int j = 0; j < 32; j++)
      state[j] = '0;
    for (int n = 351; n >= 0; n--) begin
      feedback = state[31];
      feedback[n] = ~feedback[n];
      for (int j = 31; j > 0; j--)
        state[j] = state[j-1] ^ (POLYNOMIAL[j] ? feedback : '0);
      state[0] = feedback;
    end
    return state;
  endfunction

  function automatic logic [31:0] crc_constant();
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int n = 0; n < 352; n++)
      crc = {crc[30:0], 1'b0} ^ (crc[31] ? POLYNOMIAL : 32'h0);
    return crc;
  endfunction

  localparam logic [31:0][351:0] CRC_MATRIX = crc_matrix();
  localparam logic [31:0]        CRC_CONSTANT = crc_constant();

  logic [31:0] crc;
  always_comb begin
    for (int k = 0; k < 32; k++)
      crc[k] = ^(issue_word & CRC_MATRIX[k]) ^ CRC_CONSTANT[k];
  end

  // The port register is gated off once an idle word has been sent.
  logic clk_port;

  tsq_clock_gate u_port_gate (
    .clk         (clk_link),
    .enable      (issue_valid | lnk_tx_valid | rst),
    .test_enable (test_enable),
    .gclk        (clk_port)
  );

  always_ff @(posedge clk_port) begin
    if (rst) begin
      lnk_tx_valid <= 1'b0;
      lnk_tx_word <= '0;
    end else begin
      lnk_tx_valid <= issue_valid;
      lnk_tx_word <= issue_valid ? {issue_word, crc} : '0;
    end
  end

endmodule
