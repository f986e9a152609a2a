// Sequential kit cells for netlist simulation, with non-blocking updates.
`timescale 1ns/1ps

// The kit's sequential models change their outputs in the same scheduling region as the
// zero-delay clock buffers, so behind a clock tree a flop on a longer branch can take its
// neighbour's new value. Non-blocking updates land after every clock edge of the time step has
// propagated.

// FLOPS
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= ~D;
endmodule

// SETN wins over RESETN, as the clear of the Liberty flop. An unknown level on either pin makes
// the state unknown.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (SETN === 1'b0)
      QN <= 1'b0;
    else if (RESETN === 1'b0)
      QN <= 1'b1;
    else if (SETN !== 1'b1 || RESETN !== 1'b1)
      QN <= 1'bx;
    else
      QN <= ~D;
endmodule

// SCAN FLOPS
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

// LATCHES
// Open while CLK is low
module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

// CLOCK GATES
// The enable latch is written with a blocking assignment, so the gated edge follows CLK in the
// same step and ahead of every flop update.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
