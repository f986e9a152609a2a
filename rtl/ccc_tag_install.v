// Tag data of a set as a fill leaves it, before the new line replaces the victim way.
module ccc_tag_install (
  input  [207:0] set_data,         // corrected set read by the fill's first op
  output [207:0] aged_data
);

  // Every valid line ages by one, saturating at 7, and invalid ways are written all zero.
  genvar way;

  generate
    for (way = 0; way < 8; way = way + 1) begin : g_way
      wire        valid;
      wire [15:0] tag;
      wire [2:0]  age;
      wire [2:0]  age_next;

      assign valid = set_data[26*way + 25];
      assign tag = set_data[26*way + 9 +: 16];
      assign age = set_data[26*way + 6 +: 3];
      assign age_next = (age == 3'd7) ? 3'd7 : age + 3'd1;

      assign aged_data[26*way +: 26] = valid ? {1'b1, tag, age_next, 6'd0} : 26'd0;
    end
  endgenerate

endmodule
