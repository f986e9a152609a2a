// Named buffer that test-mode constraints hold by case analysis.
module ccc_test_buf (
  input  data_in,
  output data_out
);

  BUFx2_ASAP7_75t_R u_buf (
    .A (data_in),
    .Y (data_out)
  );

endmodule
