// Rate update port register with a one-entry skid buffer.
module ccc_rate_port (
  input         clk,
  input         rst_n,

  input         push,
  input  [65:0] push_data,
  output        full_next_push,    // the skid entry is taken in the next cycle if push is high
  output        full_next_idle,    // the same if push is low

  output        rate_valid,
  output [65:0] rate_data,
  input         rate_ready,
  output        sent
);

  reg        port_valid;
  reg [65:0] port_data;
  reg        skid_valid;
  reg [65:0] skid_data;

  wire port_free;
  wire skid_next;

  assign port_free = ~port_valid | rate_ready;
  assign skid_next = port_free ? skid_valid & push : skid_valid | push;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_free)
        port_valid <= skid_valid | push;
      skid_valid <= skid_next;
    end
  end

  // The skid entry goes out first, since it is older than a push of the same cycle.
  always @(posedge clk) begin
    if (port_free && skid_valid)
      port_data <= skid_data;
    else if (port_free && push)
      port_data <= push_data;
    if (push && (!port_free || skid_valid))
      skid_data <= push_data;
  end

  assign full_next_push = rst_n & (~port_free | skid_valid);
  assign full_next_idle = rst_n & ~port_free & skid_valid;
  assign rate_valid = port_valid;
  assign rate_data = port_data;
  assign sent = port_valid & rate_ready;

endmodule
