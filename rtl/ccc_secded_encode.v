// Extended Hamming encoder for one 26-bit tag way.
module ccc_secded_encode (
  input  [25:0] data,
  output [31:0] word
);

  // Data bits whose code position has check bit j set
  localparam [25:0] CHECK0_MASK = 26'h2aaad5b;
  localparam [25:0] CHECK1_MASK = 26'h333366d;
  localparam [25:0] CHECK2_MASK = 26'h3c3c78e;
  localparam [25:0] CHECK3_MASK = 26'h3fc07f0;
  localparam [25:0] CHECK4_MASK = 26'h3fff800;

  wire [4:0] check;
  wire       overall;

  // HAMMING CHECKS
  assign check[0] = ^(data & CHECK0_MASK);
  assign check[1] = ^(data & CHECK1_MASK);
  assign check[2] = ^(data & CHECK2_MASK);
  assign check[3] = ^(data & CHECK3_MASK);
  assign check[4] = ^(data & CHECK4_MASK);

  // OVERALL PARITY
  assign overall = ^{data, check};

  assign word = {overall, check, data};

endmodule
