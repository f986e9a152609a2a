// Rate-control update of one context, the arithmetic inside the update loop.
module ccc_update_loop (
  input  [127:0] ctx,
  input  [1:0]   op_type,
  input  [23:0]  op_count,
  input  [21:0]  op_time,
  input  [54:0]  pre_terms,
  input  [19:0]  cfg_rate_max,
  input  [19:0]  cfg_rate_min,
  input  [19:0]  cfg_rate_ai,      // unused, reaches the loop through pre_terms
  input  [3:0]   cfg_alpha_shift,
  input  [3:0]   cfg_byte_step,    // unused, reaches the loop through pre_terms
  output [127:0] ctx_next
);

  localparam [1:0] ACK = 2'd0;
  localparam [1:0] CNP = 2'd1;
  localparam [1:0] TIMER = 2'd2;

  // Carry vector of a row of full adders
  function [31:0] carry_of;
    input [31:0] a;
    input [31:0] b;
    input [31:0] c;
    begin
      carry_of = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // CONTEXT FIELDS
  wire        armed;
  wire [19:0] current;
  wire [19:0] target;
  wire [9:0]  alpha;
  wire [23:0] bytes;
  wire [7:0]  stage;
  wire [21:0] marks;

  assign armed = ctx[126];
  assign current = ctx[125:106];
  assign target = ctx[105:86];
  assign alpha = ctx[85:76];
  assign bytes = ctx[75:52];
  assign stage = ctx[51:44];
  assign marks = ctx[43:22];

  // EVENT TERMS
  wire [3:0]  byte_step;
  wire [8:0]  whole_steps;
  wire [20:0] increment_zero;
  wire [20:0] increment_one;

  assign byte_step = pre_terms[54:51];
  assign whole_steps = pre_terms[50:42];
  assign increment_zero = pre_terms[41:21];
  assign increment_one = pre_terms[20:0];

  // ACK BYTE COUNTER
  // Bits above the step are forced to one so that the carry out of the step shows at bit 24.
  wire [23:0] byte_mask;
  wire [24:0] byte_sum;
  wire        byte_carry;
  wire [23:0] bytes_ack;

  assign byte_mask = {~(9'h1ff << byte_step), 15'h7fff};
  assign byte_sum = {1'b0, bytes | ~byte_mask} + {1'b0, op_count & byte_mask};
  assign byte_carry = byte_sum[24];
  assign bytes_ack = byte_sum[23:0] & byte_mask;

  // ACK TARGET AND STAGE
  // Both carry cases are summed in parallel and the byte carry picks one. The RATE_MAX compare
  // is a separate three-input sum so that it does not wait for the target sum.
  wire [21:0] target_sum_zero;
  wire [21:0] target_sum_one;
  wire [22:0] target_margin_zero;
  wire [22:0] target_margin_one;
  wire [19:0] target_ack_zero;
  wire [19:0] target_ack_one;
  wire [19:0] target_ack;
  wire [9:0]  stage_sum_zero;
  wire [9:0]  stage_sum_one;
  wire [7:0]  stage_ack_zero;
  wire [7:0]  stage_ack_one;
  wire [7:0]  stage_ack;

  assign target_sum_zero = {2'b0, target} + {1'b0, increment_zero};
  assign target_sum_one = {2'b0, target} + {1'b0, increment_one};
  assign target_margin_zero = {3'b0, target} + {2'b0, increment_zero} + {3'b011, ~cfg_rate_max};
  assign target_margin_one = {3'b0, target} + {2'b0, increment_one} + {3'b011, ~cfg_rate_max};
  assign target_ack_zero = target_margin_zero[22] ? cfg_rate_max : target_sum_zero[19:0];
  assign target_ack_one = target_margin_one[22] ? cfg_rate_max : target_sum_one[19:0];
  assign target_ack = byte_carry ? target_ack_one : target_ack_zero;

  assign stage_sum_zero = {2'b0, stage} + {1'b0, whole_steps};
  assign stage_sum_one = {2'b0, stage} + {1'b0, whole_steps} + 10'd1;
  assign stage_ack_zero = (stage_sum_zero[9:8] != 2'd0) ? 8'hff : stage_sum_zero[7:0];
  assign stage_ack_one = (stage_sum_one[9:8] != 2'd0) ? 8'hff : stage_sum_one[7:0];
  assign stage_ack = byte_carry ? stage_ack_one : stage_ack_zero;

  // CNP MARKS
  wire [24:0] marks_sum;
  wire [21:0] marks_cnp;

  assign marks_sum = {3'b0, marks} + {1'b0, op_count};
  assign marks_cnp = (marks_sum[24:22] != 3'd0) ? 22'h3fffff : marks_sum[21:0];

  // CNP RATE CUT
  // current - floor(current x alpha / 2^11) is taken as ceil(current x (2048 - alpha) / 2^11). The
  // product is -alpha in radix-4 Booth digits plus current x 2^11, and digit 5 (-alpha[9]) folds
  // into the current row as a shift, so the tree has six data rows and three carry-save levels.
  // The Booth rows are sign extended as {~negative, negative, negative, bits} for digit 0 and
  // {1, ~negative, bits} above it, which leaves 2^31 over all rows, and the +1 of each negative
  // digit sits in the low bits of the current row. The rounding and RATE_MIN
  // constants join at the last level, so the RATE_MIN compare shares the data tree and needs just
  // the carry out of its own sum.
  wire [11:0] alpha_bits;
  wire [4:0]  digit_one;
  wire [4:0]  digit_two;
  wire [4:0]  digit_negative;
  wire [31:0] booth_row [0:4];
  wire [31:0] current_row;
  wire [31:0] round_row;
  wire [31:0] margin_row;
  wire [31:0] level1_sum [0:1];
  wire [31:0] level1_carry [0:1];
  wire [31:0] level2_sum;
  wire [31:0] level2_carry;
  wire [31:0] level3_sum;
  wire [31:0] level3_carry;
  wire [31:0] level4_sum;
  wire [31:0] level4_carry;
  wire [31:0] level4_margin_sum;
  wire [31:0] level4_margin_carry;
  wire [31:0] cut_total;
  wire [31:0] cut_margin;
  wire [20:0] rate_min_negative;

  assign alpha_bits = {1'b0, alpha, 1'b0};

  genvar digit;
  generate
    for (digit = 0; digit < 5; digit = digit + 1) begin : booth_digits
      wire        high;
      wire        middle;
      wire        low;
      wire [20:0] magnitude;

      assign high = alpha_bits[2*digit+2];
      assign middle = alpha_bits[2*digit+1];
      assign low = alpha_bits[2*digit];
      assign digit_one[digit] = middle ^ low;
      assign digit_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
      assign digit_negative[digit] = ~high & (middle | low);
      assign magnitude = ({1'b0, current} & {21{digit_one[digit]}}) | ({current, 1'b0} & {21{digit_two[digit]}});
      if (digit == 0) begin : first
        assign booth_row[digit] = {8'd0, ~digit_negative[digit], {2{digit_negative[digit]}}, magnitude ^ {21{digit_negative[digit]}}};
      end else begin : other
        assign booth_row[digit] = {9'd0, 1'b1, ~digit_negative[digit], magnitude ^ {21{digit_negative[digit]}}} << (2 * digit);
      end
    end
  endgenerate

  assign current_row = {1'b0, alpha[9] ? {1'b0, current, 10'd0} : {current, 11'd0}} |
                       {23'd0, digit_negative[4], 1'b0, digit_negative[3], 1'b0, digit_negative[2], 1'b0,
                        digit_negative[1], 1'b0, digit_negative[0]};
  assign rate_min_negative = {1'b1, ~cfg_rate_min} + 21'd1;
  assign round_row = 32'h800007ff;
  assign margin_row = {rate_min_negative, 11'h7ff};

  assign level1_sum[0] = booth_row[0] ^ booth_row[1] ^ booth_row[2];
  assign level1_carry[0] = carry_of(booth_row[0], booth_row[1], booth_row[2]);
  assign level1_sum[1] = booth_row[3] ^ booth_row[4] ^ current_row;
  assign level1_carry[1] = carry_of(booth_row[3], booth_row[4], current_row);

  assign level2_sum = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry = carry_of(level1_sum[0], level1_carry[0], level1_sum[1]);

  assign level3_sum = level2_sum ^ level2_carry ^ level1_carry[1];
  assign level3_carry = carry_of(level2_sum, level2_carry, level1_carry[1]);

  assign level4_sum = level3_sum ^ level3_carry ^ round_row;
  assign level4_carry = carry_of(level3_sum, level3_carry, round_row);
  assign level4_margin_sum = level3_sum ^ level3_carry ^ margin_row;
  assign level4_margin_carry = carry_of(level3_sum, level3_carry, margin_row);

  ccc_prefix_adder #(.WIDTH(32)) u_cut_total (
    .a   (level4_sum),
    .b   (level4_carry),
    .sum (cut_total)
  );

  ccc_prefix_adder #(.WIDTH(32)) u_cut_margin (
    .a   (level4_margin_sum),
    .b   (level4_margin_carry),
    .sum (cut_margin)
  );

  // ALPHA
  wire [10:0] alpha_gap;
  wire [10:0] alpha_raise;
  wire [9:0]  alpha_cnp;
  wire [9:0]  alpha_timer;

  assign alpha_gap = 11'd1024 - {1'b0, alpha};
  assign alpha_raise = {1'b0, alpha} + (alpha_gap >> cfg_alpha_shift);
  assign alpha_cnp = alpha_raise[10] ? 10'h3ff : alpha_raise[9:0];
  assign alpha_timer = alpha - (alpha >> cfg_alpha_shift);

  // TIMER AND LOSS RATES
  wire [20:0] recover_sum;
  wire [19:0] current_timer;
  wire [19:0] current_half;
  wire [19:0] current_loss;

  assign recover_sum = {1'b0, current} + {1'b0, target} + 21'd1;
  assign current_timer = recover_sum[20:1];
  assign current_half = {1'b0, current[19:1]};
  assign current_loss = (current_half < cfg_rate_min) ? cfg_rate_min : current_half;

  // FIELD SELECT
  // The cut rate and its RATE_MIN compare settle last, so they meet a single select after every
  // other case of the current rate is chosen.
  wire       cnp_armed;
  wire       take_cut;
  wire [19:0] current_next;
  reg [19:0] current_early;
  reg        armed_next;
  reg [19:0] target_next;
  reg [9:0]  alpha_next;
  reg [23:0] bytes_next;
  reg [7:0]  stage_next;
  reg [21:0] marks_next;

  always @(*) begin
    armed_next = armed;
    current_early = current;
    target_next = target;
    alpha_next = alpha;
    bytes_next = bytes;
    stage_next = stage;
    marks_next = marks;
    case (op_type)
      ACK: begin
        target_next = target_ack;
        bytes_next = bytes_ack;
        stage_next = stage_ack;
      end
      CNP: begin
        armed_next = 1'b0;
        marks_next = marks_cnp;
        if (armed) begin
          current_early = cfg_rate_min;
          target_next = current;
          alpha_next = alpha_cnp;
          bytes_next = 24'd0;
          stage_next = 8'd0;
        end
      end
      TIMER: begin
        armed_next = 1'b1;
        current_early = current_timer;
        alpha_next = alpha_timer;
      end
      default: begin
        armed_next = 1'b0;
        current_early = current_loss;
        target_next = current;
        bytes_next = 24'd0;
        stage_next = 8'd0;
      end
    endcase
  end

  assign cnp_armed = (op_type == CNP) & armed;
  assign take_cut = cnp_armed & cut_margin[31];
  assign current_next = take_cut ? cut_total[30:11] : current_early;

  assign ctx_next = {1'b1, armed_next, current_next, target_next, alpha_next, bytes_next, stage_next, marks_next, op_time};

endmodule
