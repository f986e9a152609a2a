`timescale 1ns/1ps

module ccc_gatesim_tb;

  reg          clk;
  reg          rst_n;
  reg          event_valid;
  reg  [97:0]  event_data;
  wire         event_ready;
  wire         rate_valid;
  wire [65:0]  rate_data;
  reg          rate_ready;
  wire         miss_valid;
  wire [161:0] miss_data;
  reg          miss_ready;
  reg          fill_valid;
  reg  [153:0] fill_data;
  wire         fill_ready;
  reg          ring_clk;
  reg          ring_rst_n;
  reg  [33:0]  ring_in;
  wire [33:0]  ring_out;
  reg          tck;
  reg          tms;
  reg          tdi;
  reg          trst_n;
  wire         tdo;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  ccc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_valid (event_valid),
    .event_data  (event_data),
    .event_ready (event_ready),
    .rate_valid  (rate_valid),
    .rate_data   (rate_data),
    .rate_ready  (rate_ready),
    .miss_valid  (miss_valid),
    .miss_data   (miss_data),
    .miss_ready  (miss_ready),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  integer failures;
  real    clk_half;    // ns
  reg     tck_on;

  // CLOCKS
  initial begin
    clk = 1'b0;
    #0.3;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.7;
    forever #2.0 ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    forever begin
      wait (tck_on);
      #10.0 tck = 1'b1;
      #10.0 tck = 1'b0;
    end
  end

  task fail;
    input string message;
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("ERROR %0t ps: %0s", $time, message);
    end
  endtask

  // RESETS
  // All three resets together, longer than each minimum, with tck stopped as at power-up
  task reset_all;
    begin
      tck_on = 1'b0;
      #2.0;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      trst_n = 1'b0;
      #60.0;
      trst_n = 1'b1;
      ring_rst_n = 1'b1;
      rst_n = 1'b1;
      #5.0;
      tck_on = 1'b1;
      @(posedge tck);
      @(posedge tck);
    end
  endtask

  // TAP
  // tms and tdi change on the falling edge of tck, and tdo is sampled on the rising edge
  task tap_step;
    input  mode;
    input  data;
    output sampled;
    begin
      @(negedge tck);
      tms = mode;
      tdi = data;
      @(posedge tck);
      sampled = tdo;
    end
  endtask

  task tap_idle;
    input integer count;
    reg ignored;
    integer index;
    begin
      for (index = 0; index < count; index = index + 1)
        tap_step(1'b0, 1'b0, ignored);
    end
  endtask

  task tap_logic_reset;
    reg ignored;
    integer index;
    begin
      for (index = 0; index < 6; index = index + 1)
        tap_step(1'b1, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
    end
  endtask

  task tap_instruction;
    input [3:0] code;
    reg   [3:0] captured;
    reg ignored;
    integer index;
    begin
      tap_step(1'b0, 1'b0, ignored);
      tap_step(1'b1, 1'b0, ignored);
      tap_step(1'b1, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      for (index = 0; index < 4; index = index + 1)
        tap_step(index == 3, code[index], captured[index]);
      tap_step(1'b1, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      if (captured !== 4'b0001)
        fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task tap_data;
    input  integer     length;
    input  [255:0]     data_in;
    output [255:0]     data_out;
    reg ignored;
    integer index;
    begin
      data_out = 256'd0;
      tap_step(1'b0, 1'b0, ignored);
      tap_step(1'b1, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      for (index = 0; index < length; index = index + 1)
        tap_step(index == length - 1, data_in[index], data_out[index]);
      tap_step(1'b1, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
    end
  endtask

  // SCAN SHIFT
  // Each chain's bit n, clocked in at rising edge n, leaves scan_out after edge n+length-1. It is
  // compared on the falling edge before edge n+length, inverted for a chain of odd length
  // because every SDFH passes QN on.
  localparam HISTORY = 8192;

  reg     [31:0] chain_length [0:15];
  reg     [15:0] history [0:HISTORY-1];
  integer longest;
  integer shortest;
  integer shifts;
  integer compared [0:15];
  integer wrong [0:15];
  integer unknown [0:15];
  integer seed;
  reg     expected;

  task scan_test;
    string chain_file;
    reg [255:0] out;
    integer chain;
    integer cycle;
    begin
      if (!$value$plusargs("chains=%s", chain_file)) begin
        fail("no +chains file of chain lengths");
      end else begin
        for (chain = 0; chain < 16; chain = chain + 1)
          chain_length[chain] = 0;
        $readmemh(chain_file, chain_length);
      end
      longest = 0;
      shortest = HISTORY;
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (chain_length[chain] == 0)
          fail($sformatf("chain %0d has no length in the chain file", chain));
        if (chain_length[chain] > longest)
          longest = chain_length[chain];
        if (chain_length[chain] < shortest)
          shortest = chain_length[chain];
        compared[chain] = 0;
        wrong[chain] = 0;
        unknown[chain] = 0;
      end
      shifts = 2 * longest;
      if (shifts > HISTORY)
        fail($sformatf("chains of %0d flops exceed the history of the testbench", longest));

      // scan mode through the TAP, then tck stops
      clk_half = 5.0;
      reset_all;
      tap_logic_reset;
      tap_instruction(4'b0010);
      tap_data(1, 256'h1, out);
      tap_data(1, 256'h1, out);
      if (out[0] !== 1'b1)
        fail($sformatf("SCAN_CONFIG reads back %b after it was written 1", out[0]));
      tap_idle(2);
      tck_on = 1'b0;

      // shift
      seed = 1;
      @(negedge clk);
      scan_en = 1'b1;
      for (cycle = 0; cycle < shifts && cycle < HISTORY; cycle = cycle + 1) begin
        @(negedge clk);
        for (chain = 0; chain < 16; chain = chain + 1)
          if (chain_length[chain] > 0 && cycle >= chain_length[chain]) begin
            expected = history[cycle - chain_length[chain]][chain] ^ chain_length[chain][0];
            compared[chain] = compared[chain] + 1;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              unknown[chain] = unknown[chain] + 1;
            else if (scan_out[chain] !== expected)
              wrong[chain] = wrong[chain] + 1;
          end
        history[cycle] = $random(seed);
        scan_in = history[cycle];
      end
      scan_en = 1'b0;

      for (chain = 0; chain < 16; chain = chain + 1) begin
        $display("chain %2d  length %4d  %-12s  %4d bits compared, %0d wrong, %0d unknown", chain,
                 chain_length[chain], chain_length[chain] % 2 ? "inverting" : "in phase",
                 compared[chain], wrong[chain], unknown[chain]);
        if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] < chain_length[chain])
          fail($sformatf("chain %0d does not return its input after %0d shifts", chain, chain_length[chain]));
      end
      $display("%0d shifts into 16 chains of %0d to %0d flops", shifts, shortest, longest);
    end
  endtask

  // MEMORY TEST
  // Macros 0 to 3 are the tag macros, 4 to 11 the banks of ways 0 to 7, 12 the pending macro.
  // A stuck cell at address A fails the first read of A in March C-, so A is the first failing
  // address.
  integer fault_macro;
  integer fault_address;
  reg     started;

  function integer macro_index;
    input string name;
    integer index;
    begin
      macro_index = -1;
      for (index = 0; index < 4; index = index + 1)
        if (name == $sformatf("u_tag_ram_%0d", index))
          macro_index = index;
      for (index = 0; index < 8; index = index + 1)
        if (name == $sformatf("u_bank_ram_%0d", index))
          macro_index = 4 + index;
      if (name == "u_pend_ram")
        macro_index = 12;
    end
  endfunction

  always @(posedge clk)
    if (started && rst_n && (event_ready !== 1'b0 || fill_ready !== 1'b0))
      fail("event_ready or fill_ready is not low while the memory test holds the ports");

  task mbist_test;
    string fault_name;
    reg [255:0] out;
    reg [9:0] field;
    reg [9:0] wanted;
    integer polls;
    integer macro;
    begin
      fault_macro = -1;
      fault_address = 0;
      if ($value$plusargs("ram_fault=%s", fault_name)) begin
        fault_macro = macro_index(fault_name);
        if (fault_macro < 0 || !$value$plusargs("ram_fault_addr=%d", fault_address))
          fail("+ram_fault needs one macro instance name and +ram_fault_addr");
        $display("stuck cell in macro %0d (%0s) at address %0d", fault_macro, fault_name, fault_address);
      end

      // resets, then the init walk of 257 cycles with the ports idle
      clk_half = 0.533335;
      reset_all;
      tap_logic_reset;
      repeat (400) @(posedge clk);

      tap_instruction(4'b0011);
      tap_data(1, 256'h1, out);
      #100.0;
      started = 1'b1;

      tap_instruction(4'b0100);
      polls = 0;
      out = 256'd0;
      while (out[0] !== 1'b1 && polls < 8) begin
        tap_idle(20);
        tap_data(131, 256'd0, out);
        polls = polls + 1;
      end
      if (out[0] !== 1'b1)
        fail($sformatf("MBIST_STATUS never read all done in %0d polls", polls));

      for (macro = 0; macro < 13; macro = macro + 1) begin
        field = out[10 * macro + 1 +: 10];
        wanted = (macro == fault_macro) ? {fault_address[7:0], 2'b11} : 10'b0000000001;
        $display("macro %2d  done %b  fail %b  first failing address %0d", macro, field[0], field[1], field[9:2]);
        if (field !== wanted)
          fail($sformatf("macro %0d reads done %b, fail %b, address %0d, expected done %b, fail %b, address %0d",
                         macro, field[0], field[1], field[9:2], wanted[0], wanted[1], wanted[9:2]));
      end
    end
  endtask

  // SEQUENCE
  string test_name;

  initial begin
    failures = 0;
    started = 1'b0;
    tck_on = 1'b0;
    clk_half = 0.533335;
    event_valid = 1'b0;
    event_data = 98'd0;
    rate_ready = 1'b1;
    miss_ready = 1'b1;
    fill_valid = 1'b0;
    fill_data = 154'd0;
    ring_in = 34'd0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (test_name == "scan")
      scan_test;
    else if (test_name == "mbist")
      mbist_test;
    else
      fail("no +test=scan or +test=mbist");

    if (failures != 0) begin
      $display("GATESIM FAIL: %0d errors", failures);
      $finish_and_return(1);
    end
    $display("GATESIM PASS");
    $finish;
  end

endmodule
