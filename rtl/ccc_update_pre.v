// Event-only terms of the rate-control update, computed one stage ahead of the loop.
module ccc_update_pre (
  input  [1:0]  op_type,
  input  [23:0] op_count,
  input  [19:0] cfg_rate_ai,
  input  [3:0]  cfg_byte_step,    // min(BYTE_SHIFT, 9), clamped as it is written
  // pre_terms [54:0]:
  //   [54:51] byte step, min(BYTE_SHIFT, 9), so the ACK divisor is 2^(15 + byte step)
  //   [50:42] whole steps in the count, count >> (15 + byte step)
  //   [41:21] target increment with no carry from the byte counter, min(steps x RATE_AI, 2^20)
  //   [20:0]  target increment with a carry, min((steps + 1) x RATE_AI, 2^20)
  // The ACK fields are zero for the other types.
  output [54:0] pre_terms
);

  wire        is_ack;
  wire [3:0]  byte_step;
  wire [8:0]  whole_steps;
  wire [29:0] product_zero;
  wire [29:0] product_one;
  wire [20:0] increment_zero;
  wire [20:0] increment_one;

  assign is_ack = op_type == 2'd0;

  // BYTE STEP
  assign byte_step = cfg_byte_step;
  assign whole_steps = op_count[23:15] >> byte_step;

  // TARGET INCREMENTS
  // Clamped at 2^20 because any larger increment already saturates at RATE_MAX.
  assign product_zero = whole_steps * cfg_rate_ai;
  assign product_one = product_zero + {10'd0, cfg_rate_ai};
  assign increment_zero = (product_zero[29:20] != 10'd0) ? 21'h100000 : {1'b0, product_zero[19:0]};
  assign increment_one = (product_one[29:20] != 10'd0) ? 21'h100000 : {1'b0, product_one[19:0]};

  assign pre_terms = is_ack ? {byte_step, whole_steps, increment_zero, increment_one} : 55'd0;

endmodule
