// Kumasi-TSQ clock mux
module tsq_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The select is a static mode pin, so a plain AND-OR is used and the
  // output may glitch only while the mode changes.
  INVx1_ASAP7_75t_SL u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y(clk_out)
  );

endmodule
