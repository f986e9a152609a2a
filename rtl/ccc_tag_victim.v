// Replacement choice of the way that a fill installs into.
module ccc_tag_victim (
  input          clk,
  input          capture,          // the fill's first op leaves TC with its set
  input  [207:0] set_data,         // corrected set, way w at bits 26w+25:26w
  input  [2:0]   start_way,        // set[2:0], first way of the replacement order
  output [7:0]   victim_onehot,
  output [2:0]   victim_way,
  output         victim_valid      // the victim way holds a line
);

  // The first empty way from start_way on, else the oldest, ties to the first in that order.
  // The empty choice and the age compares follow the ECC correction in the first op's TC, so
  // they are registered there and the oldest way is found in the second op's TC.
  reg  [63:0] not_younger;         // way w is not younger than way o, at bit 8w+o
  reg  [7:0]  empty_first;
  reg         empty_any;
  wire [7:0]  empty_way;
  wire [7:0]  empty_choice;
  wire [7:0]  oldest_way;
  wire [7:0]  oldest_first;
  wire [63:0] age_compare;
  wire [63:0] ahead;               // way o comes before way w in the order, at bit 8w+o

  genvar way;
  genvar other;

  // ORDER
  // The masks come from start_way alone.
  generate
    for (way = 0; way < 8; way = way + 1) begin : g_order
      for (other = 0; other < 8; other = other + 1) begin : g_other
        localparam [2:0] OTHER = other;
        localparam [2:0] WAY = way;
        wire [2:0] other_place;
        wire [2:0] way_place;
        assign other_place = OTHER - start_way;
        assign way_place = WAY - start_way;
        assign ahead[8*way + other] = other_place < way_place;
        assign age_compare[8*way + other] = set_data[26*way + 6 +: 3] >= set_data[26*other + 6 +: 3];
      end

      assign empty_way[way] = ~set_data[26*way + 25];
      assign empty_choice[way] = empty_way[way] & ~(|(empty_way & ahead[8*way +: 8]));
      assign oldest_way[way] = &not_younger[8*way +: 8];
      assign oldest_first[way] = oldest_way[way] & ~(|(oldest_way & ahead[8*way +: 8]));
    end
  endgenerate

  always @(posedge clk) begin
    if (capture) begin
      not_younger <= age_compare;
      empty_first <= empty_choice;
      empty_any <= |empty_way;
    end
  end

  // CHOICE
  assign victim_onehot = empty_any ? empty_first : oldest_first;
  assign victim_way = {|(victim_onehot & 8'hf0), |(victim_onehot & 8'hcc), |(victim_onehot & 8'haa)};
  assign victim_valid = ~empty_any;

endmodule
