// Replacement choice of the way that a fill installs into.
module ccc_tag_victim (
  input  [207:0] set_data,         // corrected set, way w at bits 26w+25:26w
  input  [2:0]   start_way,        // set[2:0], first way of the replacement order
  output [2:0]   victim_way,
  output         victim_valid      // the victim way holds a line
);

  // The first empty way from start_way on, else the oldest, ties to the first in that order.
  // The order masks come from start_way alone, so the tag data only meets one AND-OR level
  // before the one-hot victim is encoded.
  wire [7:0]  line_valid;
  wire [23:0] line_age;
  wire [7:0]  empty_way;
  wire [7:0]  oldest_way;
  wire [7:0]  empty_first;
  wire [7:0]  oldest_first;
  wire [7:0]  victim_onehot;

  genvar way;

  generate
    for (way = 0; way < 8; way = way + 1) begin : g_oldest
      wire [7:0] not_younger;
      wire [7:0] ahead;
      genvar other;

      assign line_valid[way] = set_data[26*way + 25];
      assign line_age[3*way +: 3] = set_data[26*way + 6 +: 3];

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
