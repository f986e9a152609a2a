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
  // The order masks come from start_way alone, so the late tag data only meets one AND-OR
  // level before the one-hot victim is encoded.
  wire [7:0]  empty_way;
  wire [7:0]  oldest_way;
  wire [7:0]  empty_first;
  wire [7:0]  oldest_first;
  wire [7:0]  victim_onehot;

  generate
    for (way = 0; way < 8; way = way + 1) begin : g_oldest
      wire [7:0] not_younger;
      wire [7:0] ahead;
      genvar other;
      for (other = 0; other < 8; other = other + 1) begin : g_other
        localparam [2:0] OTHER = other;
        localparam [2:0] WAY = way;
        wire [2:0] other_place;
        wire [2:0] way_place;
        assign not_younger[other] = line_age[3*way +: 3] >= line_age[3*other +: 3];
        assign other_place = OTHER - start_way;
        assign way_place = WAY - start_way;
        assign ahead[other] = other_place < way_place;
      end
      assign oldest_way[way] = &not_younger;
      assign empty_first[way] = empty_way[way] & ~(|(empty_way & ahead));
      assign oldest_first[way] = oldest_way[way] & ~(|(oldest_way & ahead));
    end
  endgenerate

  assign empty_way = ~line_valid;
  assign victim_onehot = (|empty_way) ? empty_first : oldest_first;
  assign victim_way = {|(victim_onehot & 8'hf0), |(victim_onehot & 8'hcc), |(victim_onehot & 8'haa)};
  assign victim_valid = ~(|empty_way);

endmodule
