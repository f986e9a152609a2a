// 256x64 single-port SRAM with its memory-test collar.
module ccc_sram_256x64 (
  input         clk,
  input         rst_n,

  // FUNCTIONAL PORT
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata,

  // MEMORY TEST PORT
  input         bist_mode,      // collar select
  input         test_ce,
  input         test_we,
  input  [7:0]  test_addr,
  input         test_data,      // background bit of the written word
  input         test_compare,   // check the read data of this access
  input         test_expect,    // background bit of the expected word
  input         test_finish,    // last access of the test
  input         test_clear,     // test start, clears the results
  output        test_done,
  output        test_fail,
  output [7:0]  test_fail_addr
);

  // COLLAR STAGE
  // The controller's broadcast is registered here, next to the macro, so each macro has its own
  // copy of the test controls instead of one flop fanning out to all thirteen. The collar and
  // check registers carry keep, because flat synthesis otherwise merges the equal registers of
  // all thirteen collars into one set that drives every macro across the die.
  reg        collar_ce;
  reg        collar_we;
  reg [7:0]  collar_addr;
  reg        collar_data;
  reg        collar_compare;
  reg        collar_expect;
  reg        collar_finish;
  reg        collar_clear;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      collar_ce <= 1'b0;
      collar_we <= 1'b0;
      collar_compare <= 1'b0;
      collar_finish <= 1'b0;
      collar_clear <= 1'b0;
    end else begin
      collar_ce <= test_ce;
      collar_we <= test_we;
      collar_compare <= test_compare;
      collar_finish <= test_finish;
      collar_clear <= test_clear;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    collar_addr <= test_addr;
    collar_data <= test_data;
    collar_expect <= test_expect;
  end

  // MACRO
  wire        mem_ce;
  wire        mem_we;
  wire [7:0]  mem_addr;
  wire [63:0] mem_wdata;
  wire [63:0] mem_rdata;

  assign mem_ce = bist_mode ? collar_ce : ce;
  assign mem_we = bist_mode ? collar_we : we;
  assign mem_addr = bist_mode ? collar_addr : addr;
  assign mem_wdata = bist_mode ? {64{collar_data}} : wdata;

  fakeram_256x64 u_mem (
    .rd_out  (mem_rdata),
    .addr_in (mem_addr),
    .we_in   (mem_we),
    .wd_in   (mem_wdata),
    .clk     (clk),
    .ce_in   (mem_ce)
  );

  assign rdata = mem_rdata;

  // READ CHECK
  reg        check_valid;
  reg        check_expect;
  reg [7:0]  check_addr;
  reg        check_finish;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_finish <= 1'b0;
    end else begin
      check_valid <= collar_compare;
      check_finish <= collar_finish;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    check_expect <= collar_expect;
    check_addr <= collar_addr;
  end

  wire mismatch;

  assign mismatch = |(mem_rdata ^ {64{check_expect}});

  // RESULTS
  reg        result_done;
  reg        result_fail;
  reg [7:0]  result_addr;

  always @(posedge clk) begin
    if (!rst_n || collar_clear) begin
      result_done <= 1'b0;
      result_fail <= 1'b0;
      result_addr <= 8'd0;
    end else begin
      if (check_finish)
        result_done <= 1'b1;
      if (check_valid && mismatch && !result_fail) begin
        result_fail <= 1'b1;
        result_addr <= check_addr;
      end
    end
  end

  assign test_done = result_done;
  assign test_fail = result_fail;
  assign test_fail_addr = result_addr;

endmodule
