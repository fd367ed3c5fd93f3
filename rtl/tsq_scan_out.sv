// Kumasi-TSQ scan output gate

module tsq_scan_out (
  input  logic chain_end,
  input  logic scan_en,
  output logic scan_out
);

  AND2x2_ASAP7_75t_R u_cell (
    .A(chain_end),
    .B(scan_en),
    .Y(scan_out)
  );

endmodule
