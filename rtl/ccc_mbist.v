// March C- memory test controller for all thirteen macros in parallel.
module ccc_mbist (
  input         clk,
  input         rst_n,
  input         start_level,    // from the TAP, tck domain

  // collar controls, broadcast to every macro
  output        bist_mode,
  output        test_ce,
  output        test_we,
  output [7:0]  test_addr,
  output        test_data,
  output        test_compare,
  output        test_expect,
  output        test_finish,
  output        test_clear,

  input  [12:0] macro_done,
  output        done,           // every macro has finished, to the TAP
  output        port_block      // a test has started since the last core reset
);

  localparam LAST_ELEMENT = 3'd5;

  // START DETECT
  wire start_sync;

  ccc_sync u_start_sync (
    .clk      (clk),
    .data_in  (start_level),
    .data_out (start_sync)
  );

  // The previous level resets to one, so a start level that is still high when a core reset
  // ends does not rerun the test and block the ports again.
  reg start_previous;

  always @(posedge clk) begin
    if (!rst_n)
      start_previous <= 1'b1;
    else
      start_previous <= start_sync;
  end

  wire start_edge;

  assign start_edge = start_sync && !start_previous;

  // SEQUENCE STATE
  reg       active;       // collars selected
  reg       running;      // accesses being issued
  reg       block;
  reg [2:0] element;
  reg [7:0] address;
  reg       write_phase;  // second access of a read-write element

  wire down_element;
  wire read_write_element;
  wire access_write;
  wire element_end;
  wire [7:0] first_address;

  assign down_element = (element == 3'd3) || (element == 3'd4);
  assign read_write_element = (element != 3'd0) && (element != LAST_ELEMENT);
  assign access_write = (element == 3'd0) || write_phase;
  assign element_end = (address == (down_element ? 8'd0 : 8'd255)) && (access_write || !read_write_element);
  assign first_address = ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      running <= 1'b0;
      block <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (start_edge) begin
      active <= 1'b1;
      running <= 1'b1;
      block <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (!start_sync) begin
      active <= 1'b0;
      running <= 1'b0;
    end else if (running) begin
      if (read_write_element && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (element_end) begin
          // first_address looks at the element that is ending
          address <= first_address;
          if (element == LAST_ELEMENT)
            running <= 1'b0;
          else
            element <= element + 3'd1;
        end else if (down_element) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // BROADCAST REGISTERS
  reg        issue_ce;
  reg        issue_we;
  reg [7:0]  issue_addr;
  reg        issue_data;
  reg        issue_compare;
  reg        issue_expect;
  reg        issue_finish;
  reg        issue_clear;

  wire write_one;
  wire read_one;

  assign write_one = (element == 3'd1) || (element == 3'd3);
  assign read_one = (element == 3'd2) || (element == 3'd4);

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_ce <= 1'b0;
      issue_we <= 1'b0;
      issue_compare <= 1'b0;
      issue_finish <= 1'b0;
      issue_clear <= 1'b0;
    end else begin
      issue_ce <= running && start_sync;
      issue_we <= running && start_sync && access_write;
      issue_compare <= running && start_sync && !access_write;
      issue_finish <= running && start_sync && element_end && (element == LAST_ELEMENT);
      issue_clear <= start_edge;
    end
  end

  always @(posedge clk) begin
    issue_addr <= address;
    issue_data <= write_one;
    issue_expect <= read_one;
  end

  assign test_ce = issue_ce;
  assign test_we = issue_we;
  assign test_addr = issue_addr;
  assign test_data = issue_data;
  assign test_compare = issue_compare;
  assign test_expect = issue_expect;
  assign test_finish = issue_finish;
  assign test_clear = issue_clear;

  // Collar select leaves through a named buffer for case analysis
  ccc_test_buf u_bist_mode_buf (
    .data_in  (active),
    .data_out (bist_mode)
  );

  // DONE
  reg all_done;

  always @(posedge clk) begin
    if (!rst_n)
      all_done <= 1'b0;
    else
      all_done <= &macro_done;
  end

  assign done = all_done;
  assign port_block = block;

endmodule
