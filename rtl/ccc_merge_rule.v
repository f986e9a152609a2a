// Merge rule for two events of one flow.
module ccc_merge_rule (
  input  [97:0] first,
  input  [97:0] second,
  output        combine,
  output [97:0] merged
);

  wire [1:0]  first_type;
  wire [1:0]  second_type;
  wire [24:0] count_sum;
  wire        same_type;
  wire        additive_type;

  assign first_type = first[73:72];
  assign second_type = second[73:72];
  // The carry out decides whether the window gates load, so it is built as a prefix tree.
  ccc_prefix_adder #(.WIDTH(25)) u_count_sum (
    .a   ({1'b0, first[71:48]}),
    .b   ({1'b0, second[71:48]}),
    .sum (count_sum)
  );

  // ACK with ACK or CNP with CNP, and the sum fits the count field
  assign same_type = first_type == second_type;
  assign additive_type = ~first_type[1];
  assign combine = same_type & additive_type & ~count_sum[24];

  assign merged = {first[97:72], count_sum[23:0], second[47:0]};

endmodule
