// Miss entries: flow CAM, parked-list pointers and the held event of each missing flow.
module ccc_miss_table #(
  parameter MISS_ENTRIES = 16,
  parameter ENTRY_BITS = 4
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,

  // flow of the op in TR, compared a stage ahead of its lookup
  input  [23:0]           early_flow,
  input                   advance,
  output [97:0]           early_held,

  // lookup at TC
  input  [23:0]           lookup_flow,
  output                  lookup_match,
  output                  lookup_draining,
  output [97:0]           lookup_held,
  output [7:0]            lookup_tail,

  output                  free_available,
  output [5:0]            used_count,

  // updates at the end of TC
  input                   allocate,        // new entry at free_index, list slot new_slot
  input                   push,            // held event parked, list grows to new_slot
  input                   hold,            // held event of lookup_index replaced by held_event
  input  [7:0]            new_slot,
  input  [97:0]           held_event,

  // fill intake lookup
  input  [23:0]           fill_flow,
  input                   fill_exclude,    // the entry at fill_exclude_index is already taken by a fill
  input  [ENTRY_BITS-1:0] fill_exclude_index,
  output                  fill_match,
  output [ENTRY_BITS-1:0] fill_index,

  // drain of the filling entry
  input  [ENTRY_BITS-1:0] drain_index,
  input                   mark_draining,
  input                   release_entry,
  output [7:0]            drain_head,
  output [7:0]            drain_tail,
  output [8:0]            drain_count,
  output [97:0]           drain_held
);

  wire [MISS_ENTRIES-1:0]    entry_valid;
  wire [MISS_ENTRIES-1:0]    entry_draining;
  wire [24*MISS_ENTRIES-1:0] entry_flow;
  wire [8*MISS_ENTRIES-1:0]  entry_head;
  wire [8*MISS_ENTRIES-1:0]  entry_tail;
  wire [9*MISS_ENTRIES-1:0]  entry_count;
  wire [98*MISS_ENTRIES-1:0] entry_held;

  // CAMS
  // The lookup CAM compares the op in TR and registers one hit bit per entry, so the TC
  // decisions start from flops. An entry allocated by the op in TC at the end of the same
  // cycle is added through a flow compare of the two ops, and valid drops released entries.
  wire [MISS_ENTRIES-1:0] early_hits;
  wire [MISS_ENTRIES-1:0] lookup_hits;
  wire [MISS_ENTRIES-1:0] fill_hits;
  wire [MISS_ENTRIES-1:0] free_onehot;
  wire [MISS_ENTRIES-1:0] allocate_onehot;
  reg  [MISS_ENTRIES-1:0] lookup_hits_q;
  wire                    early_same;

  genvar entry;

  generate
    for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin : g_cam
      assign early_hits[entry] = entry_valid[entry] & (entry_flow[24*entry +: 24] == early_flow);
      assign lookup_hits[entry] = entry_valid[entry] & lookup_hits_q[entry];
      assign fill_hits[entry] = entry_valid[entry] & ~entry_draining[entry] & (entry_flow[24*entry +: 24] == fill_flow) &
                                ~(fill_exclude & (fill_exclude_index == entry));
    end
  endgenerate

  assign early_same = early_flow == lookup_flow;
  assign free_onehot = ~entry_valid & (entry_valid + {{(MISS_ENTRIES-1){1'b0}}, 1'b1});
  assign allocate_onehot = free_onehot & {MISS_ENTRIES{allocate}};

  always @(posedge clk) begin
    if (advance)
      lookup_hits_q <= early_hits | (allocate_onehot & {MISS_ENTRIES{early_same}});
  end

  reg [ENTRY_BITS-1:0] fill_encoded;
  reg [5:0]            used_total;
  reg [97:0]           held_selected;
  reg [97:0]           early_selected;
  reg [7:0]            tail_selected;
  integer              scan;

  always @(*) begin
    fill_encoded = {ENTRY_BITS{1'b0}};
    used_total = 6'd0;
    held_selected = 98'd0;
    early_selected = 98'd0;
    tail_selected = 8'd0;
    for (scan = MISS_ENTRIES - 1; scan >= 0; scan = scan - 1) begin
      if (fill_hits[scan])
        fill_encoded = scan[ENTRY_BITS-1:0];
      used_total = used_total + {5'd0, entry_valid[scan]};
      held_selected = held_selected | (entry_held[98*scan +: 98] & {98{lookup_hits[scan]}});
      early_selected = early_selected | (entry_held[98*scan +: 98] & {98{early_hits[scan]}});
      tail_selected = tail_selected | (entry_tail[8*scan +: 8] & {8{lookup_hits[scan]}});
    end
  end

  assign lookup_match = |lookup_hits;
  assign lookup_draining = |(lookup_hits & entry_draining);
  assign lookup_held = held_selected;
  assign lookup_tail = tail_selected;
  assign early_held = early_selected;

  assign free_available = ~(&entry_valid);
  assign used_count = used_total;

  assign fill_match = |fill_hits;
  assign fill_index = fill_encoded;

  assign drain_head = entry_head[8*drain_index +: 8];
  assign drain_tail = entry_tail[8*drain_index +: 8];
  assign drain_count = entry_count[9*drain_index +: 9];
  assign drain_held = entry_held[98*drain_index +: 98];

  // ENTRY UPDATE
  // The late allocate and push decisions only reach the entry clock gates and the valid flop.
  // The data selects use the registered hit bit instead, since an allocated entry never hits.
  generate
    for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin : g_entry
      reg        valid;
      reg        draining;
      reg [23:0] flow;
      reg [7:0]  head;
      reg [7:0]  tail;
      reg [8:0]  count;
      reg [97:0] held;
      wire       allocate_here;
      wire       push_here;
      wire       hold_here;
      wire       drain_here;
      wire       list_clk;
      wire       held_clk;

      assign allocate_here = allocate_onehot[entry];
      assign push_here = push & lookup_hits[entry];
      assign hold_here = hold & lookup_hits[entry];
      assign drain_here = drain_index == entry;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
          draining <= 1'b0;
        end else if (allocate_here) begin
          valid <= 1'b1;
          draining <= 1'b0;
        end else if (release_entry && drain_here) begin
          valid <= 1'b0;
          draining <= 1'b0;
        end else if (mark_draining && drain_here) begin
          draining <= 1'b1;
        end
      end

      ccc_clock_gate u_list_cg (
        .clk         (clk),
        .enable      (allocate_here | push_here),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
      );

      always @(posedge list_clk) begin
        tail <= new_slot;
        if (!lookup_hits[entry]) begin
          flow <= lookup_flow;
          head <= new_slot;
          count <= 9'd0;
        end else begin
          count <= count + 9'd1;
        end
      end

      ccc_clock_gate u_held_cg (
        .clk         (clk),
        .enable      (allocate_here | hold_here),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      always @(posedge held_clk) begin
        held <= held_event;
      end

      assign entry_valid[entry] = valid;
      assign entry_draining[entry] = draining;
      assign entry_flow[24*entry +: 24] = flow;
      assign entry_head[8*entry +: 8] = head;
      assign entry_tail[8*entry +: 8] = tail;
      assign entry_count[9*entry +: 9] = count;
      assign entry_held[98*entry +: 98] = held;
    end
  endgenerate

endmodule
