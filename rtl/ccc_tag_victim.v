// Replacement choice of the way that a fill installs into.
module ccc_tag_victim (
  input  [207:0] set_data,         // corrected set, way w at bits 26w+25:26w
  input  [2:0]   start_way,        // set[2:0], first way of the replacement order
  output [7:0]   victim_onehot,
  output [2:0]   victim_way,
  output         victim_valid      // the victim way holds a line
);

  // The first empty way from start_way on, else the oldest, ties to the first in that order.
  // The order masks come from start_way alone.
  wire [7:0]  empty_way;
  wire [7:0]  oldest_way;
  wire [7:0]  empty_first;
  wire [7:0]  oldest_first;

  genvar way;
  genvar other;

  generate
    for (way = 0; way < 8; way = way + 1) begin : g_way
      wire [7:0] not_younger;
      wire [7:0] ahead;

      for (other = 0; other < 8; other = other + 1) begin : g_other
        localparam [2:0] OTHER = other;
        localparam [2:0] WAY = way;
        wire [2:0] other_place;
        wire [2:0] way_place;
        assign other_place = OTHER - start_way;
        assign way_place = WAY - start_way;
        assign ahead[other] = other_place < way_place;
        assign not_younger[other] = set_data[26*way + 6 +: 3] >= set_data[26*other + 6 +: 3];
      end

      assign empty_way[way] = ~set_data[26*way + 25];
      assign oldest_way[way] = &not_younger;
      assign empty_first[way] = empty_way[way] & ~(|(empty_way & ahead));
      assign oldest_first[way] = oldest_way[way] & ~(|(oldest_way & ahead));
    end
  endgenerate

  assign victim_onehot = (|empty_way) ? empty_first : oldest_first;
  assign victim_way = {|(victim_onehot & 8'hf0), |(victim_onehot & 8'hcc), |(victim_onehot & 8'haa)};
  assign victim_valid = ~(|empty_way);

endmodule
