// Kumasi-TSQ models of the instantiated ASAP7 cells

// clock gate, latch open while CLK is low
module ICGx2_ASAP7_75t_SL (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // The latch takes its value in the NBA region so that flip-flops behind GCLK
  // see the enable from before the rising edge, as the cell does.
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// divider flip-flop
module DFFHQNx2_ASAP7_75t_SL (
  QN,
  D,
  CLK
);
  output reg QN;
  input D;
  input CLK;

  always @(posedge CLK) begin
    QN <= ~D;
  end
endmodule

// clock mux output
module AO22x2_ASAP7_75t_SL (
  Y,
  A1,
  A2,
  B1,
  B2
);
  output Y;
  input A1;
  input A2;
  input B1;
  input B2;

  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// select inverter
module INVx1_ASAP7_75t_SL (
  Y,
  A
);
  output Y;
  input A;

  assign Y = ~A;
endmodule

// delay and output buffers
module BUFx3_ASAP7_75t_SL (
  Y,
  A
);
  output Y;
  input A;

  assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_SL (
  Y,
  A
);
  output Y;
  input A;

  assign Y = A;
endmodule

// scan output gate
module AND2x2_ASAP7_75t_R (
  Y,
  A,
  B
);
  output Y;
  input A;
  input B;

  assign Y = A & B;
endmodule

// scan output buffer
module BUFx4_ASAP7_75t_R (
  Y,
  A
);
  output Y;
  input A;

  assign Y = A;
endmodule
