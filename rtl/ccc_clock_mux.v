// Static two-input clock multiplexer built from kit cells.
module ccc_clock_mux (
  input  func_clk,
  input  test_clk,
  input  test_select,  // static in every mode
  output clk_out
);

  wire func_select;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_select),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_clk),
    .A2 (test_select),
    .B1 (func_clk),
    .B2 (func_select),
    .Y  (clk_out)
  );

endmodule
