// Kumasi-TSQ forwarded clock driver
module tsq_clock_out (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4f_ASAP7_75t_SL u_cell (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
