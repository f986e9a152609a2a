// Tag initialization after a core reset, one set per cycle.
module ccc_init_walk (
  input        clk,
  input        rst_n,
  input        port_block,
  output       active,
  output [7:0] set,
  output       done
);

  reg       walking;
  reg [7:0] next_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      next_set <= 8'd0;
    end else if (walking && !port_block) begin
      next_set <= next_set + 8'd1;
      if (next_set == 8'd255)
        walking <= 1'b0;
    end
  end

  assign active = walking & ~port_block;
  assign set = next_set;
  assign done = ~walking;

endmodule
