// Tag check of one set: ECC and eight way compares.
module ccc_tag_lookup (
  input  [255:0] tag_words,        // the set as read, way w at bits 32w+31:32w
  input          carried,          // compare against carried_data instead of the macros
  input  [207:0] carried_data,     // corrected set of a replay, way w at bits 26w+25:26w
  input  [15:0]  op_tag,

  output         hit,
  output [2:0]   hit_way,
  output         any_single,
  output         any_double,
  output [207:0] corrected_data,   // double-error ways cleared to empty
  output         any_error         // some way has a non-zero syndrome or parity
);

  // DECODE AND COMPARE
  // The compare takes the raw bits so that it runs beside the syndrome.
  wire [7:0]  single_way;
  wire [7:0]  double_way;
  wire [7:0]  error_way;
  wire [7:0]  match_way;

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
        .double (double_way[way]),
        .error  (error_way[way])
      );

      assign corrected_data[26*way +: 26] = double_way[way] ? 26'd0 : decoded;
      assign compare_valid = carried ? carried_data[26*way + 25] : word[25];
      assign compare_tag = carried ? carried_data[26*way + 9 +: 16] : word[24:9];
      assign match_way[way] = compare_valid & (compare_tag == op_tag);
    end
  endgenerate

  assign any_single = |single_way;
  assign any_double = |double_way;
  assign any_error = |error_way;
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

endmodule
