// Tag check of one set: ECC, eight way compares and the victim choice.
module ccc_tag_lookup (
  input  [255:0] tag_words,        // the set as read, way w at bits 32w+31:32w
  input          carried,          // compare against carried_data instead of the macros
  input  [207:0] carried_data,     // corrected set of a replay, way w at bits 26w+25:26w
  input  [15:0]  op_tag,
  input  [2:0]   start_way,        // set[2:0], first way of the replacement order

  output         hit,
  output [2:0]   hit_way,
  output         any_single,
  output         any_double,
  output [207:0] corrected_data,   // double-error ways cleared to empty
  output [2:0]   victim_way,
  output         victim_valid      // the victim way holds a line
);

  // DECODE AND COMPARE
  // The compare takes the raw bits so that it runs beside the syndrome.
  wire [7:0]  single_way;
  wire [7:0]  double_way;
  wire [7:0]  match_way;
  wire [7:0]  line_valid;
  wire [23:0] line_age;

  genvar way;

  generate
    for (way = 0; way < 8; way = way + 1) begin : g_way
      wire [31:0] word;
      wire [25:0] decoded;
      wire        compare_valid;
      wire [15:0] compare_tag;

      assign word = tag_words[32*way +: 32];

      ccc_secded_decode u_decode (
        .word   (word),
        .data   (decoded),
        .single (single_way[way]),
        .double (double_way[way])
      );

      assign corrected_data[26*way +: 26] = double_way[way] ? 26'd0 : decoded;
      assign compare_valid = carried ? carried_data[26*way + 25] : word[25];
      assign compare_tag = carried ? carried_data[26*way + 9 +: 16] : word[24:9];
      assign match_way[way] = compare_valid & (compare_tag == op_tag);
      assign line_valid[way] = corrected_data[26*way + 25];
      assign line_age[3*way +: 3] = corrected_data[26*way + 6 +: 3];
    end
  endgenerate

  assign any_single = |single_way;
  assign any_double = |double_way;
  assign hit = |match_way;

  reg [2:0] match_index;
  integer   scan;

  always @(*) begin
    match_index = 3'd0;
    for (scan = 0; scan < 8; scan = scan + 1) begin
      if (match_way[scan])
        match_index = scan[2:0];
    end
  end

  assign hit_way = match_index;

  // VICTIM
  // The first empty way from start_way on, else the oldest, ties to the first in that order.
  // Both searches rotate the way vector so that start_way comes first.
  wire [7:0]  empty_way;
  wire [7:0]  oldest_way;
  wire [7:0]  empty_rotated;
  wire [7:0]  oldest_rotated;

  generate
    for (way = 0; way < 8; way = way + 1) begin : g_oldest
      wire [7:0] not_younger;
      genvar other;
      for (other = 0; other < 8; other = other + 1) begin : g_other
        assign not_younger[other] = line_age[3*way +: 3] >= line_age[3*other +: 3];
      end
      assign oldest_way[way] = &not_younger;
    end
  endgenerate

  assign empty_way = ~line_valid;
  assign empty_rotated = (empty_way >> start_way) | (empty_way << (4'd8 - {1'b0, start_way}));
  assign oldest_rotated = (oldest_way >> start_way) | (oldest_way << (4'd8 - {1'b0, start_way}));

  reg [2:0] empty_offset;
  reg [2:0] oldest_offset;
  integer   step;

  always @(*) begin
    empty_offset = 3'd0;
    oldest_offset = 3'd0;
    for (step = 7; step >= 0; step = step - 1) begin
      if (empty_rotated[step])
        empty_offset = step[2:0];
      if (oldest_rotated[step])
        oldest_offset = step[2:0];
    end
  end

  assign victim_way = (|empty_way) ? start_way + empty_offset : start_way + oldest_offset;
  assign victim_valid = ~(|empty_way);

endmodule
