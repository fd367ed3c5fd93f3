// Response receiver

module tsq_receiver
  import tsq_pkg::*;
(
  input  logic                 clk_link,
  input  logic                 clk_core,
  input  logic                 rst,
  input  logic [1:0]           phase,
  input  logic                 phase_valid,
  input  logic                 link_down,
  input  logic                 lnk_rx_valid,
  input  logic [RSP_W-1:0]     lnk_rx_word,
  output logic                 rx_valid,
  output logic [RSP_W-1:0]     rx_word,
  output logic [15:0]          rx_syndrome
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  function automatic logic [15:0][111:0] crc_matrix();
    logic [15:0][111:0] state;
    logic [111:0]       feedback;
    for (int j = 0; j < 16; j++)
      state[j] = '0;
    for (int n = 111; n >= 0; n--) begin
      feedback = state[15];
      feedback[n] = ~feedback[n];
      for (int j = 15; j > 0; j--)
        state[j] = state[j-1] ^ (POLYNOMIAL[j] ? feedback : '0);
      state[0] = feedback;
    end
    return state;
  endfunction

  function automatic logic [15:0] crc_constant();
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < 112; n++)
      crc = {crc[14:0], 1'b0} ^ (crc[15] ? POLYNOMIAL : 16'h0);
    return crc;
  endfunction

  localparam logic [15:0][111:0] CRC_MATRIX = crc_matrix();
  localparam logic [15:0]        CRC_CONSTANT = crc_constant();

  // Register the port without a reset. A word that arrives while the link
  // is in reset is dropped in the core instead, so that the first word after
  // the release is not lost to the reset of this register.
  logic             port_valid;
  logic [RSP_W-1:0] port_word;

  always_ff @(posedge clk_link) begin
    port_valid <= lnk_rx_valid;
    port_word <= lnk_rx_word;
  end

  // Capture into the core in phases 0 and 2. This register has no clock
  // gate, because no registered enable could open one in time for the word.
  logic captured;

  always_ff @(posedge clk_core) begin
    if (rst)
      captured <= 1'b0;
    else if (phase_valid && !phase[0])
      captured <= port_valid;
  end

  assign rx_valid = captured & ~link_down;

  always_ff @(posedge clk_core) begin
    if (phase_valid && !phase[0] && port_valid)
      rx_word <= port_word;
  end

  // compute the CRC-16 syndrome, zero for a good word
  always_comb begin
    for (int k = 0; k < 16; k++)
      rx_syndrome[k] = ^(rx_word[127:16] & CRC_MATRIX[k]) ^ CRC_CONSTANT[k] ^ rx_word[k];
  end

endmodule
