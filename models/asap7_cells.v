// Behavioural models of the kit cells that the RTL instantiates.
module BUFx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule

module INVx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // Enable latch, open while CLK is low. A blocking assignment keeps the gated edge in the same
  // step as CLK, ahead of any flop update.
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
