// SEC-DED encoding of the eight ways of a set, placed into the four tag words.
module ccc_tag_encode_set (
  input  [207:0] set_data,         // way w at bits 26w+25:26w
  output [255:0] tag_words         // tag macro m at bits 64m+63:64m, lower way in the low half
);

  genvar way;

  generate
    for (way = 0; way < 8; way = way + 1) begin : g_way
      ccc_secded_encode u_encode (
        .data (set_data[26*way +: 26]),
        .word (tag_words[32*way +: 32])
      );
    end
  endgenerate

endmodule
