`timescale 1ns/1ps

module ccc_entry3_tb;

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
  wire [33:0]  ring_out;
  reg          tck = 1'b0;
  reg          trst_n;
  wire         tdo;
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
    .ring_in     (34'd0),
    .ring_out    (ring_out),
    .tck         (tck),
    .tms         (1'b1),
    .tdi         (1'b0),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #0.53333 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.7;
    forever #2.0 ring_clk = ~ring_clk;
  end

  integer failures;

  task fail;
    input [8*96-1:0] text;
    begin
      failures = failures + 1;
      $display("ERROR %0.2f ns: %0s", $realtime, text);
    end
  endtask

  // FLOWS
  // Every set of the test has set[2:0] = 0, where the search for an invalid way starts, so the
  // first fill of each set goes to way 0. Set 0 gets eight lines, and its next miss evicts the
  // oldest, in way 0.
  localparam [7:0] VICTIM_SET = 8'h00;

  function [23:0] flow_of;
    input [7:0] set;
    input [7:0] tag;
    begin
      flow_of = {8'h00, tag, set ^ tag};
    end
  endfunction

  function [127:0] context_of;
    input [23:0] flow;
    begin
      context_of = {1'b0, 1'b1, 20'd200000 + flow[19:0], 20'd300000 - flow[19:0], 10'd64, 24'd0, 8'd0,
                    22'd0, 22'd0};
    end
  endfunction

  // HOST AND EVENT SOURCE
  // Inputs change on the falling edge of clk and are sampled with the outputs on the rising edge.
  reg [161:0] request;
  integer     updates;
  integer     time_stamp;

  // An ACK changes no rate below the byte step (1 MiB at the default BYTE_SHIFT), so every rate
  // update must carry the rates that its flow's fill installed.
  reg [127:0] installed;

  always @(posedge clk)
    if (rate_valid === 1'b1 && rate_ready) begin
      updates = updates + 1;
      installed = context_of(rate_data[65:42]);
      if (rate_data[41:2] !== installed[125:86])
        fail("rate update with the rates of another context");
    end

  task take_request;
    input [1:0]  opcode;
    input [23:0] flow;
    begin
      @(posedge clk);
      while (miss_valid !== 1'b1 || miss_data[161:160] !== opcode)
        @(posedge clk);
      request = miss_data;
      if (opcode != 2'd2 && request[151:128] !== flow)
        fail("request of another flow");
    end
  endtask

  task send_fill;
    input [1:0]   status;
    input [23:0]  flow;
    input [127:0] line_context;
    begin
      @(negedge clk);
      fill_valid = 1'b1;
      fill_data = {status, flow, line_context};
      @(posedge clk);
      while (fill_ready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
      fill_valid = 1'b0;
    end
  endtask

  task send_event;
    input [23:0] flow;
    begin
      @(negedge clk);
      time_stamp = time_stamp + 1;
      event_valid = 1'b1;
      event_data = {flow, 2'd0, 24'd1500, 16'd0, time_stamp[31:0]};
      @(posedge clk);
      while (event_ready !== 1'b1)
        @(posedge clk);
    end
  endtask

  // Events sent one after another keep event_valid high, so they may transfer back to back
  task end_events;
    begin
      @(negedge clk);
      event_valid = 1'b0;
    end
  endtask

  task wait_updates;
    input integer count;
    begin
      while (updates < count)
        @(posedge clk);
      repeat (8)
        @(posedge clk);
    end
  endtask

  // A miss, its FETCH and a DATA fill, which installs the flow in the first invalid way
  task install;
    input [23:0] flow;
    begin
      send_event(flow);
      end_events;
      take_request(2'd0, flow);
      send_fill(2'd0, flow, context_of(flow));
      wait_updates(updates + 1);
    end
  endtask

  // ENTRY 3 OF BANK 0
  // Every load into entry 3 is recorded, and every lookup that selects it at CD must return that
  // data, both from the buffer and as the CD context of the core.
  reg [127:0] entry3_data;
  reg [7:0]   entry3_set;
  integer     entry3_loads;
  integer     entry3_reads;

  always @(posedge clk) begin
    if (dut.u_core.g_bank[0].u_buffer.load_select[3]) begin
      entry3_data <= dut.u_core.g_bank[0].u_buffer.load_data;
      entry3_set <= dut.u_core.g_bank[0].u_buffer.load_set;
      entry3_loads <= entry3_loads + 1;
    end
    if (dut.u_core.g_bank[0].u_buffer.lookup && dut.u_core.g_bank[0].u_buffer.lookup_match[3]) begin
      entry3_reads <= entry3_reads + 1;
      if (dut.u_core.g_bank[0].u_buffer.lookup_data !== entry3_data)
        fail("bank 0 buffer returns other data than entry 3 holds");
      if (dut.u_core.cd_set !== entry3_set)
        fail("entry 3 is selected for another set");
      if (dut.u_core.next_up_context !== entry3_data)
        fail("the CD context differs from the data in entry 3");
    end
  end

  // SEQUENCE
  // A fill transferred five cycles after the first hit issues its first op right behind the sixth
  localparam FILL_DELAY = 5;

  integer tag;
  integer hit;
  reg [23:0] hit_flows [0:5];
  reg [23:0] victim_flow;

  initial begin
    failures = 0;
    updates = 0;
    time_stamp = 0;
    entry3_loads = 0;
    entry3_reads = 0;
    event_valid = 1'b0;
    event_data = 98'd0;
    rate_ready = 1'b1;
    miss_ready = 1'b1;
    fill_valid = 1'b0;
    fill_data = 154'd0;

    // The SYNC tag is kept through a core reset, so it is given a known value first
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #2.9;
    dut.u_core.sync_tag = 8'd0;
    dut.u_core.reset_last = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;

    take_request(2'd2, 24'd0);
    send_fill(2'd2, request[151:128], 128'd0);
    while (event_ready !== 1'b1)
      @(posedge clk);

    // eight lines in the victim set, the oldest in way 0
    for (tag = 1; tag <= 8; tag = tag + 1)
      install(flow_of(VICTIM_SET, tag));

    // one line in way 0 of six other sets
    for (hit = 0; hit < 6; hit = hit + 1) begin
      hit_flows[hit] = flow_of(8'h08 * (hit + 1), 8'h40 + hit);
      install(hit_flows[hit]);
    end

    // a ninth flow of the victim set misses and waits for its fill
    victim_flow = flow_of(VICTIM_SET, 8'd9);
    send_event(victim_flow);
    end_events;
    take_request(2'd0, victim_flow);
    wait_updates(updates);

    // Six hits on bank 0 back to back, then a second event of the fifth flow. The fill arrives so
    // that its victim read of bank 0 finds entries 0 to 2 full while the fifth hit is written.
    fork
      begin
        for (hit = 0; hit < 6; hit = hit + 1)
          send_event(hit_flows[hit]);
        send_event(hit_flows[4]);
        end_events;
      end
      begin
        repeat (FILL_DELAY)
          @(negedge clk);
        send_fill(2'd0, victim_flow, context_of(victim_flow));
      end
    join
    wait_updates(14 + 1 + 7);

    // RESULT
    if (entry3_loads == 0)
      fail("entry 3 of bank 0 was never loaded");
    if (entry3_reads == 0)
      fail("entry 3 of bank 0 was never selected at CD");
    if (updates != 14 + 1 + 7)
      fail("the rate updates do not match the events sent");
    if (failures != 0) begin
      $display("ENTRY3 FAIL: %0d errors, entry 3 loaded %0d times and selected %0d times", failures,
               entry3_loads, entry3_reads);
      $finish_and_return(1);
    end
    $display("ENTRY3 PASS: entry 3 of bank 0 loaded %0d times (set %02h) and selected %0d times with its data, %0d rate updates",
             entry3_loads, entry3_set, entry3_reads, updates);
    $finish;
  end

  initial begin
    #5000.0;
    $display("ENTRY3 FAIL: time-out at %0d rate updates", updates);
    $finish_and_return(1);
  end

endmodule
