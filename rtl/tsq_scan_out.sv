// Kumasi-TSQ scan output gate

module tsq_scan_out (
  input  logic chain_end,
  input  logic scan_en,
  output logic scan_out
);

  logic gated;

  AND2x2_ASAP7_75t_R u_cell (
    .A(chain_end),
    .B(scan_en),
    .Y(gated)
  );

  // drive the port from a buffer, as every switching output must be
  BUFx4_ASAP7_75t_R u_buffer (
    .A(gated),
    .Y(scan_out)
  );

endmodule
