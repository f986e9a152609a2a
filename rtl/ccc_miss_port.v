// Miss request queue with the sequence counter and the port register.
module ccc_miss_port #(
  parameter DEPTH = 4
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          push,
  input  [1:0]   push_op,
  input  [23:0]  push_flow,
  input  [127:0] push_context,
  output         port_free,        // the port register takes from the queue in this cycle
  output         full_taken_push,  // a push in the next cycle would not fit, if the port takes and push is high
  output         full_taken_idle,  // the same if push is low
  output         full_kept_push,   // the same if the port does not take and push is high
  output         full_kept_idle,   // the same if push is low
  output         room,             // at least two places free, enough for a fill's writeback
  output         empty,            // nothing queued or at the port

  output         miss_valid,
  output [161:0] miss_data,
  input          miss_ready
);

  // SEQUENCE
  reg [7:0] sequence_number;

  always @(posedge clk) begin
    if (!rst_n)
      sequence_number <= 8'd0;
    else if (push)
      sequence_number <= sequence_number + 8'd1;
  end

  // QUEUE
  wire         queue_in_ready;
  wire         queue_out_valid;
  wire [161:0] queue_out_data;
  wire         queue_take;
  wire [2:0]   queue_count;

  ccc_fifo #(
    .WIDTH (162),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (push),
    .in_data       ({push_op, sequence_number, push_flow, push_context}),
    .in_ready      (queue_in_ready),
    .in_ready_next (),
    .out_valid     (queue_out_valid),
    .out_data      (queue_out_data),
    .out_ready     (queue_take),
    .count         (queue_count)
  );

  // PORT REGISTER
  reg         port_valid;
  reg [161:0] port_data;

  assign queue_take = queue_out_valid & (~port_valid | miss_ready);

  always @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else if (~port_valid | miss_ready)
      port_valid <= queue_out_valid;
  end

  always @(posedge clk) begin
    if (queue_take)
      port_data <= queue_out_data;
  end

  // NEXT FULL FLAGS
  // miss_ready arrives late, so the flags are given for both outcomes of the port register.
  wire [3:0] count_taken_pushed;
  wire [3:0] count_taken_idle;
  wire [3:0] count_kept_pushed;

  assign port_free = ~port_valid | miss_ready;
  assign count_taken_pushed = {1'b0, queue_count} + {3'b000, queue_in_ready} - {3'b000, queue_out_valid};
  assign count_taken_idle = {1'b0, queue_count} - {3'b000, queue_out_valid};
  assign count_kept_pushed = {1'b0, queue_count} + {3'b000, queue_in_ready};
  assign full_taken_push = rst_n & (count_taken_pushed == DEPTH);
  assign full_taken_idle = rst_n & (count_taken_idle == DEPTH);
  assign full_kept_push = rst_n & (count_kept_pushed == DEPTH);
  assign full_kept_idle = rst_n & (queue_count == DEPTH);
  assign room = queue_count <= DEPTH - 2;
  assign empty = ~queue_out_valid & ~port_valid;
  assign miss_valid = port_valid;
  assign miss_data = port_data;

endmodule
