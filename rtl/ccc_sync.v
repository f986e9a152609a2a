// Two-flop synchronizer for a level signal.
module ccc_sync (
  input  clk,
  input  data_in,
  output data_out
);

  // No reset, so a reset of the receiving domain never hides the level of the sending one
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
