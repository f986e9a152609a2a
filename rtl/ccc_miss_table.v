// Miss entries: flow CAM, parked-list pointers and the held event of each missing flow.
module ccc_miss_table #(
  parameter MISS_ENTRIES = 16,
  parameter ENTRY_BITS = 4
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,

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
  wire [MISS_ENTRIES-1:0] lookup_hits;
  wire [MISS_ENTRIES-1:0] fill_hits;

  genvar entry;

  generate
    for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin : g_cam
      assign lookup_hits[entry] = entry_valid[entry] & (entry_flow[24*entry +: 24] == lookup_flow);
      assign fill_hits[entry] = entry_valid[entry] & ~entry_draining[entry] & (entry_flow[24*entry +: 24] == fill_flow) &
                                ~(fill_exclude & (fill_exclude_index == entry));
    end
  endgenerate

  reg [ENTRY_BITS-1:0] lookup_encoded;
  reg [ENTRY_BITS-1:0] fill_encoded;
  reg [ENTRY_BITS-1:0] free_encoded;
  reg [5:0]            used_total;
  integer              scan;

  always @(*) begin
    lookup_encoded = {ENTRY_BITS{1'b0}};
    fill_encoded = {ENTRY_BITS{1'b0}};
    free_encoded = {ENTRY_BITS{1'b0}};
    used_total = 6'd0;
    for (scan = MISS_ENTRIES - 1; scan >= 0; scan = scan - 1) begin
      if (lookup_hits[scan])
        lookup_encoded = scan[ENTRY_BITS-1:0];
      if (fill_hits[scan])
        fill_encoded = scan[ENTRY_BITS-1:0];
      if (!entry_valid[scan])
        free_encoded = scan[ENTRY_BITS-1:0];
      used_total = used_total + {5'd0, entry_valid[scan]};
    end
  end

  assign lookup_match = |lookup_hits;
  assign lookup_draining = |(lookup_hits & entry_draining);
  assign lookup_held = entry_held[98*lookup_encoded +: 98];
  assign lookup_tail = entry_tail[8*lookup_encoded +: 8];

  assign free_available = ~(&entry_valid);
  assign used_count = used_total;

  assign fill_match = |fill_hits;
  assign fill_index = fill_encoded;

  assign drain_head = entry_head[8*drain_index +: 8];
  assign drain_tail = entry_tail[8*drain_index +: 8];
  assign drain_count = entry_count[9*drain_index +: 9];
  assign drain_held = entry_held[98*drain_index +: 98];

  // ENTRY UPDATE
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
      wire       held_clk;

      assign allocate_here = allocate & (free_encoded == entry);
      assign push_here = push & (lookup_encoded == entry);
      assign hold_here = hold & (lookup_encoded == entry);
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

      always @(posedge clk) begin
        if (allocate_here) begin
          flow <= lookup_flow;
          head <= new_slot;
          tail <= new_slot;
          count <= 9'd0;
        end else if (push_here) begin
          tail <= new_slot;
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
