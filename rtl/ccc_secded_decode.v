// Extended Hamming decoder for one 32-bit tag way.
module ccc_secded_decode (
  input  [31:0] word,
  output [25:0] data,
  output        single,
  output        double,
  output        error
);

  localparam [25:0] CHECK0_MASK = 26'h2aaad5b;
  localparam [25:0] CHECK1_MASK = 26'h333366d;
  localparam [25:0] CHECK2_MASK = 26'h3c3c78e;
  localparam [25:0] CHECK3_MASK = 26'h3fc07f0;
  localparam [25:0] CHECK4_MASK = 26'h3fff800;

  wire [25:0] stored_data;
  wire [4:0]  stored_check;
  wire [4:0]  syndrome;
  wire        parity;
  wire [31:0] error_position;
  wire [25:0] data_flip;

  assign stored_data = word[25:0];
  assign stored_check = word[30:26];

  // SYNDROME AND PARITY
  assign syndrome[0] = stored_check[0] ^ (^(stored_data & CHECK0_MASK));
  assign syndrome[1] = stored_check[1] ^ (^(stored_data & CHECK1_MASK));
  assign syndrome[2] = stored_check[2] ^ (^(stored_data & CHECK2_MASK));
  assign syndrome[3] = stored_check[3] ^ (^(stored_data & CHECK3_MASK));
  assign syndrome[4] = stored_check[4] ^ (^(stored_data & CHECK4_MASK));
  assign parity = ^word;

  // CORRECTION
  // Position 0 stands for the overall check bit, which carries no data.
  assign error_position = {31'd0, parity} << syndrome;
  assign data_flip = {error_position[31:17], error_position[15:9], error_position[7:5], error_position[3]};
  assign data = stored_data ^ data_flip;

  assign single = parity;
  assign double = ~parity & (|syndrome);
  assign error = parity | (|syndrome);

endmodule
