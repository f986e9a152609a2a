// Kogge-Stone adder for carry chains on the critical paths.
module ccc_prefix_adder #(
  parameter WIDTH = 32
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  output [WIDTH-1:0] sum
);

  localparam LEVELS = $clog2(WIDTH);

  wire [WIDTH-1:0] generate_bits [0:LEVELS];
  wire [WIDTH-1:0] propagate_bits [0:LEVELS];
  wire [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = half_sum;

  // PREFIX TREE
  genvar level;
  genvar bit_index;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : prefix_level
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : prefix_bit
        if (bit_index >= (1 << (level - 1))) begin : merge
          assign generate_bits[level][bit_index] = generate_bits[level-1][bit_index] | (propagate_bits[level-1][bit_index] & generate_bits[level-1][bit_index - (1 << (level - 1))]);
          assign propagate_bits[level][bit_index] = propagate_bits[level-1][bit_index] & propagate_bits[level-1][bit_index - (1 << (level - 1))];
        end else begin : pass
          assign generate_bits[level][bit_index] = generate_bits[level-1][bit_index];
          assign propagate_bits[level][bit_index] = propagate_bits[level-1][bit_index];
        end
      end
    end
  endgenerate

  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
