// Kumasi-TSQ core clock delay
module tsq_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic stage1;
  logic stage2;

  // match DFFHQNx2 clock to output
  BUFx3_ASAP7_75t_SL u_stage1 (
    .A(clk_in),
    .Y(stage1)
  );

  BUFx3_ASAP7_75t_SL u_stage2 (
    .A(stage1),
    .Y(stage2)
  );

  BUFx4f_ASAP7_75t_SL u_cell (
    .A(stage2),
    .Y(clk_out)
  );

endmodule
