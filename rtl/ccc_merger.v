// Event port register and the eight-entry merge window.
module ccc_merger (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         open,
  input         event_valid,
  input  [97:0] event_data,
  output        event_ready,
  output        out_valid,
  output [97:0] out_event,
  input         out_take,
  output        accepted,
  output        merged
);

  localparam ENTRIES = 8;

  // PORT REGISTER
  reg         in_valid;
  reg  [97:0] in_event;
  reg         ready_q;
  wire        in_clk;

  // WINDOW STATE
  wire [97:0] entry_event [0:ENTRIES-1];
  reg  [ENTRIES-1:0] entry_valid;
  reg  [ENTRIES-1:0] entry_latest;  // newest entry of its flow
  reg  [2:0]  head;
  reg  [2:0]  tail;
  reg  [3:0]  count;
  reg  [ENTRIES:0] out_select;      // one-hot: entry at head, or the port register when empty
  wire [ENTRIES-1:0] entry_clk;

  // OUTPUT SELECT
  reg  [97:0] selected_event;
  integer     index;

  always @(*) begin
    selected_event = in_event & {98{out_select[ENTRIES]}};
    for (index = 0; index < ENTRIES; index = index + 1)
      selected_event = selected_event | (entry_event[index] & {98{out_select[index]}});
  end

  assign out_event = selected_event;
  assign out_valid = in_valid | (count != 4'd0);
  assign event_ready = ready_q;

  // FLOW MATCH AND MERGE RULE
  wire [ENTRIES-1:0] flow_equal;
  wire [ENTRIES-1:0] rule_allows;
  wire [97:0]        merged_event [0:ENTRIES-1];

  genvar slot;
  generate
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : window_rule
      assign flow_equal[slot] = entry_valid[slot] & (entry_event[slot][97:74] == in_event[97:74]);

      ccc_merge_rule u_rule (
        .first   (entry_event[slot]),
        .second  (in_event),
        .combine (rule_allows[slot]),
        .merged  (merged_event[slot])
      );
    end
  endgenerate

  // PLACEMENT OF THE PORT REGISTER
  // The next state is formed twice, for a cycle with and without a take, and out_take picks one
  // at the end, because the arbiter decides late in the cycle. The entry at the head is never
  // merged into in the cycle it is taken.
  wire               window_empty;
  wire               window_full;
  wire [ENTRIES-1:0] head_onehot;
  wire [ENTRIES-1:0] tail_onehot;
  wire [ENTRIES-1:0] merge_candidate;
  wire [ENTRIES-1:0] combine_kept;
  wire [ENTRIES-1:0] combine_taken;
  wire               combine_any_kept;
  wire               combine_any_taken;
  wire               allocate_kept;
  wire               allocate_taken;
  wire               in_hold_kept;
  wire               transfer;

  assign window_empty = out_select[ENTRIES];
  assign window_full = count == ENTRIES;
  assign head_onehot = out_select[ENTRIES-1:0];
  assign tail_onehot = {{(ENTRIES-1){1'b0}}, 1'b1} << tail;

  assign merge_candidate = {ENTRIES{in_valid}} & flow_equal & entry_latest & rule_allows;
  assign combine_kept = merge_candidate;
  assign combine_taken = merge_candidate & ~head_onehot;
  assign combine_any_kept = |combine_kept;
  assign combine_any_taken = |combine_taken;

  // With a take the head leaves, so there is room; from an empty window the take is the port register.
  assign allocate_kept = in_valid & ~combine_any_kept & ~window_full;
  assign allocate_taken = in_valid & ~combine_any_taken & ~window_empty;
  assign in_hold_kept = in_valid & ~combine_any_kept & window_full;

  assign transfer = event_valid & ready_q;
  assign accepted = transfer;

  // NEXT STATE FOR BOTH CASES
  wire [ENTRIES-1:0] load_kept;
  wire [ENTRIES-1:0] load_taken;
  wire [ENTRIES-1:0] valid_kept;
  wire [ENTRIES-1:0] valid_taken;
  wire [ENTRIES-1:0] latest_kept;
  wire [ENTRIES-1:0] latest_taken;
  wire [2:0]         head_plus_one;
  wire [2:0]         tail_next_kept;
  wire [2:0]         tail_next_taken;
  wire [3:0]         count_next_kept;
  wire [3:0]         count_next_taken;
  wire [ENTRIES:0]   select_next_kept;
  wire [ENTRIES:0]   select_next_taken;
  wire               in_valid_next_kept;
  wire               ready_next_kept;
  wire               ready_next_taken;

  assign load_kept = (tail_onehot & {ENTRIES{allocate_kept}}) | combine_kept;
  assign load_taken = (tail_onehot & {ENTRIES{allocate_taken}}) | combine_taken;
  assign valid_kept = entry_valid | (tail_onehot & {ENTRIES{allocate_kept}});
  assign valid_taken = (entry_valid & ~head_onehot) | (tail_onehot & {ENTRIES{allocate_taken}});
  assign latest_kept = allocate_kept ? ((entry_latest & ~flow_equal) | tail_onehot) : entry_latest;
  assign latest_taken = allocate_taken ? ((entry_latest & ~flow_equal) | tail_onehot) : entry_latest;

  assign head_plus_one = head + 3'd1;
  assign tail_next_kept = tail + {2'b0, allocate_kept};
  assign tail_next_taken = tail + {2'b0, allocate_taken};
  assign count_next_kept = count + {3'b0, allocate_kept};
  assign count_next_taken = count - {3'b0, ~window_empty} + {3'b0, allocate_taken};

  assign select_next_kept = (count_next_kept == 4'd0) ? {1'b1, {ENTRIES{1'b0}}} : {1'b0, {{(ENTRIES-1){1'b0}}, 1'b1} << head};
  assign select_next_taken = (count_next_taken == 4'd0) ? {1'b1, {ENTRIES{1'b0}}} : {1'b0, {{(ENTRIES-1){1'b0}}, 1'b1} << head_plus_one};

  // Ready for the next cycle only if the port register can empty in it whatever the issue does.
  assign in_valid_next_kept = transfer | in_hold_kept;
  assign ready_next_kept = open & (~in_valid_next_kept | (count_next_kept != ENTRIES));
  assign ready_next_taken = open & (~transfer | (count_next_taken != ENTRIES));

  // LATE TAKE SELECT
  wire [ENTRIES-1:0] entry_load;
  wire [ENTRIES-1:0] combine_hit;

  assign entry_load = out_take ? load_taken : load_kept;
  assign combine_hit = out_take ? combine_taken : combine_kept;
  assign merged = out_take ? combine_any_taken : combine_any_kept;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_q <= 1'b0;
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      out_select <= {1'b1, {ENTRIES{1'b0}}};
      entry_valid <= {ENTRIES{1'b0}};
      entry_latest <= {ENTRIES{1'b0}};
    end else if (out_take) begin
      in_valid <= transfer;
      ready_q <= ready_next_taken;
      head <= window_empty ? head : head_plus_one;
      tail <= tail_next_taken;
      count <= count_next_taken;
      out_select <= select_next_taken;
      entry_valid <= valid_taken;
      entry_latest <= latest_taken;
    end else begin
      in_valid <= in_valid_next_kept;
      ready_q <= ready_next_kept;
      tail <= tail_next_kept;
      count <= count_next_kept;
      out_select <= select_next_kept;
      entry_valid <= valid_kept;
      entry_latest <= latest_kept;
    end
  end

  // PORT REGISTER STORAGE
  ccc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk)
    in_event <= event_data;

  // WINDOW STORAGE
  generate
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : window_entry
      ccc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load[slot]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[slot])
      );

      reg [97:0] event_q;

      always @(posedge entry_clk[slot])
        event_q <= combine_hit[slot] ? merged_event[slot] : in_event;

      assign entry_event[slot] = event_q;
    end
  endgenerate

endmodule
