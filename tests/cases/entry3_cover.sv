module ccc_entry3_cover (
  input clk,
  input rst_n,
  input scan_en
);

  // FUNCTIONAL MODE FROM A RESET
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*) begin
    assume (!scan_en);
    if (first)
      assume (!rst_n);
  end

  // FOURTH ENTRY HELD
  // The cover asks for entry 3 valid, not for its load enable, because a load in a reset cycle
  // clocks the entry while its valid bit is cleared.
  wire [7:0] entry3_valid;

  genvar bank;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_held
      assign entry3_valid[bank] = g_bank[bank].u_buffer.entry_valid[3];
    end
  endgenerate

  always @(*)
    if (!first)
      entry3_valid_any: cover (|entry3_valid);

endmodule

bind ccc_core ccc_entry3_cover u_entry3_cover (.*);
