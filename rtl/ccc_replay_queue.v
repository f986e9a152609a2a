// Three-entry queue of ops waiting to be issued again, oldest at entry 0.
module ccc_replay_queue (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          push,
  input          push_error,       // late push of an op whose tags had an ECC error
  input          push_window,      // an event op is in TC, so a push may follow
  input  [97:0]  push_event,
  input          push_carried,     // the op carries its corrected set, as every error push does
  input  [207:0] push_set_data,
  input          push_starved,     // the op waits for a miss entry or a pending slot, unless an error push
  input          push_front,       // a replay returns to the head it left

  input  [23:0]  early_flow,       // flow of the op in TR
  input          advance,
  input  [23:0]  lookup_flow,      // flow of the op in TC
  output         lookup_match,
  output         any_starved,

  // a fill is writing this set, so carried copies of it are stale
  input          cancel,
  input  [7:0]   cancel_set,

  output         head_valid,
  output [97:0]  head_event,
  output         head_carried,
  output [207:0] head_set_data,
  output         head_starved,
  input          pop,

  output         empty
);

  reg [2:0]   entry_valid;
  reg [2:0]   entry_carried;
  reg [2:0]   entry_starved;
  wire [293:0] entry_event;
  wire [623:0] entry_data;

  // WRITE REGISTER
  // A push is registered at the end of TC and enters the entries one cycle later, so the late
  // TC outcome reaches only these flops. No replay issues in the cycle after a push, and the
  // flow match, the starved flag and empty count the registered op while it waits. The ECC
  // error arrives last, so its push has a flop of its own and overrides the other flags.
  reg          write_base;
  reg          write_error;
  wire         write_valid;
  reg          write_carried_q;
  reg          write_starved_q;
  wire         write_carried;
  wire         write_starved;
  reg          write_front;
  reg  [97:0]  write_event;
  reg  [207:0] write_set_data;
  wire         write_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_base <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_base <= push;
      write_error <= push_error;
    end
  end

  always @(posedge clk) begin
    write_carried_q <= push_carried;
    write_starved_q <= push_starved;
    write_front <= push_front;
  end

  assign write_valid = write_base | write_error;
  assign write_carried = write_carried_q | write_error;
  assign write_starved = write_starved_q & ~write_error;

  ccc_clock_gate u_write_cg (
    .clk         (clk),
    .enable      (push_window),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    write_event <= push_event;
    write_set_data <= push_set_data;
  end

  // FLOW MATCH AND CANCEL
  // The match of the op in TC is made while it is in TR, against the entries that will still
  // be there: the head leaves on a pop, the registered push joins, and so does a push made by
  // the op then in TC.
  wire [2:0]  early_hits;
  wire [2:0]  set_hits;
  wire [23:0] write_flow;
  wire        write_hit;
  wire        write_cancel;
  wire        early_same;
  wire        match_next;
  reg         match_q;
  reg         match_error_q;

  genvar index;

  generate
    for (index = 0; index < 3; index = index + 1) begin : g_match
      wire [23:0] flow;
      assign flow = entry_event[98*index + 74 +: 24];
      assign early_hits[index] = entry_valid[index] & (flow == early_flow);
      assign set_hits[index] = (flow[7:0] ^ flow[15:8] ^ flow[23:16]) == cancel_set;
    end
  endgenerate

  assign write_flow = write_event[97:74];
  assign write_hit = write_valid & (write_flow == early_flow);
  assign write_cancel = cancel & ((write_flow[7:0] ^ write_flow[15:8] ^ write_flow[23:16]) == cancel_set);
  assign early_same = early_flow == lookup_flow;
  assign match_next = (|early_hits[2:1]) | (early_hits[0] & ~pop) | write_hit | (push & early_same);

  always @(posedge clk) begin
    if (advance) begin
      match_q <= match_next;
      match_error_q <= push_error & early_same;
    end
  end

  assign lookup_match = match_q | match_error_q;
  assign any_starved = (|(entry_valid & entry_starved)) | (write_valid & write_starved);

  // SHIFT AND WRITE
  // After a pop every entry moves down one place and a write goes to the first place left free.
  // A returning replay goes back to the head instead, moving the others up. A write never
  // meets a pop, since no replay issues in the cycle after a push.
  wire       front;
  wire [2:0] moved_valid;
  wire [2:0] moved_carried;
  wire [2:0] moved_starved;
  wire [2:0] moved_cancel;
  wire [2:0] kept_carried;
  wire [2:0] push_place;
  wire       write_kept_carried;

  assign front = write_valid & write_front;
  assign moved_valid = pop ? {1'b0, entry_valid[2:1]} : front ? {entry_valid[1:0], 1'b0} : entry_valid;
  assign moved_carried = pop ? {1'b0, entry_carried[2:1]} : front ? {entry_carried[1:0], 1'b0} : entry_carried;
  assign moved_starved = pop ? {1'b0, entry_starved[2:1]} : front ? {entry_starved[1:0], 1'b0} : entry_starved;
  assign moved_cancel = pop ? {1'b0, set_hits[2:1]} : front ? {set_hits[1:0], 1'b0} : set_hits;
  assign kept_carried = moved_carried & ~({3{cancel}} & moved_cancel);
  assign write_kept_carried = write_carried & ~write_cancel;
  assign push_place[0] = write_valid & (front | ~moved_valid[0]);
  assign push_place[1] = write_valid & ~front & moved_valid[0] & ~moved_valid[1];
  assign push_place[2] = write_valid & ~front & moved_valid[1] & ~moved_valid[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 3'b000;
      entry_carried <= 3'b000;
      entry_starved <= 3'b000;
    end else begin
      entry_valid <= moved_valid | push_place;
      entry_carried <= (kept_carried & ~push_place) | ({3{write_kept_carried}} & push_place);
      entry_starved <= (moved_starved & ~push_place) | ({3{write_starved}} & push_place);
    end
  end

  generate
    for (index = 0; index < 3; index = index + 1) begin : g_entry
      reg  [97:0]  event_word;
      reg  [207:0] set_word;
      wire         move_in;
      wire         take_write;
      wire         entry_load;
      wire         entry_clk;
      wire [97:0]  moved_event;
      wire [207:0] moved_data;

      // A write never meets a pop, so the data selects need only the registered write. The
      // late pop reaches the load enables alone.
      if (index == 0) begin : g_bottom
        assign move_in = pop & entry_valid[1];
        assign take_write = write_valid;
        assign moved_event = entry_event[98 +: 98];
        assign moved_data = entry_data[208 +: 208];
      end else if (index == 1) begin : g_middle
        assign move_in = (pop & entry_valid[2]) | (front & entry_valid[0]);
        assign take_write = write_valid & ~write_front;
        assign moved_event = front ? entry_event[0 +: 98] : entry_event[196 +: 98];
        assign moved_data = front ? entry_data[0 +: 208] : entry_data[416 +: 208];
      end else begin : g_top
        assign move_in = front & entry_valid[1];
        assign take_write = ~write_front;
        assign moved_event = entry_event[98 +: 98];
        assign moved_data = entry_data[208 +: 208];
      end

      assign entry_load = move_in | push_place[index];

      ccc_clock_gate u_entry_cg (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        event_word <= take_write ? write_event : moved_event;
        set_word <= take_write ? write_set_data : moved_data;
      end

      assign entry_event[98*index +: 98] = event_word;
      assign entry_data[208*index +: 208] = set_word;
    end
  endgenerate

  assign head_valid = entry_valid[0];
  assign head_event = entry_event[97:0];
  assign head_carried = entry_carried[0];
  assign head_set_data = entry_data[207:0];
  assign head_starved = entry_starved[0];
  assign empty = ~entry_valid[0] & ~write_valid;

endmodule
