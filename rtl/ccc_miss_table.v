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
  input                   cancel,          // the requests of this cycle are void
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

  // WRITE REGISTER
  // The allocate, push and hold requests come from the late TC outcome. They are registered
  // here with the data they write and reach the entries one cycle later. Every output reads
  // the entries through the registered write, so the table answers exactly as if the write
  // had landed at the end of TC.
  reg                     write_allocate;
  reg                     write_push;
  reg                     write_hold;
  reg                     write_cancel;     // ECC error of the requesting op, which arrives last
  reg                     write_same;       // the op in TR had the allocating op's flow
  reg  [MISS_ENTRIES-1:0] write_free;       // first free entry at the request
  reg  [MISS_ENTRIES-1:0] write_hits;       // entry hit by the requesting op
  reg  [23:0]             write_flow;
  reg  [7:0]              write_slot;
  reg  [97:0]             write_held;
  wire [MISS_ENTRIES-1:0] write_new;        // entry allocated by the registered write
  wire [MISS_ENTRIES-1:0] write_list;       // entries whose list pointers it changes
  wire [MISS_ENTRIES-1:0] write_word;       // entries whose held event it replaces
  wire [MISS_ENTRIES-1:0] view_valid;
  wire [MISS_ENTRIES-1:0] view_draining;

  assign write_new = write_free & {MISS_ENTRIES{write_allocate & ~write_cancel}};
  assign write_list = write_new | (write_hits & {MISS_ENTRIES{write_push & ~write_cancel}});
  assign write_word = write_new | (write_hits & {MISS_ENTRIES{write_hold & ~write_cancel}});
  assign view_valid = entry_valid | write_new;
  assign view_draining = entry_draining & ~write_new;

  // CAMS
  // The lookup CAM compares the op in TR and registers one hit bit per entry, so the TC
  // decisions start from flops. An entry allocated by the op in TC is added in the next cycle
  // through a registered flow compare of the two ops, and valid drops released entries.
  wire [MISS_ENTRIES-1:0] early_hits;
  wire [MISS_ENTRIES-1:0] lookup_hits;
  wire [MISS_ENTRIES-1:0] fill_hits;
  wire [MISS_ENTRIES-1:0] free_onehot;
  wire [MISS_ENTRIES-1:0] lookup_kept;
  reg  [MISS_ENTRIES-1:0] lookup_hits_q;
  wire                    early_same;
  wire                    early_new;
  wire                    fill_new;

  genvar entry;

  assign early_new = write_flow == early_flow;
  assign fill_new = write_flow == fill_flow;

  generate
    for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin : g_cam
      assign early_hits[entry] = (entry_valid[entry] & (entry_flow[24*entry +: 24] == early_flow)) |
                                 (write_new[entry] & early_new);
      assign lookup_hits[entry] = view_valid[entry] & lookup_kept[entry];
      assign fill_hits[entry] = ((entry_valid[entry] & ~entry_draining[entry] & (entry_flow[24*entry +: 24] == fill_flow)) |
                                 (write_new[entry] & fill_new)) &
                                ~(fill_exclude & (fill_exclude_index == entry));
    end
  endgenerate

  assign early_same = early_flow == lookup_flow;
  assign free_onehot = ~view_valid & (view_valid + {{(MISS_ENTRIES-1){1'b0}}, 1'b1});
  assign lookup_kept = lookup_hits_q | (write_new & {MISS_ENTRIES{write_same}});

  always @(posedge clk) begin
    if (advance)
      lookup_hits_q <= early_hits;
    else
      lookup_hits_q <= lookup_kept;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_allocate <= 1'b0;
      write_push <= 1'b0;
      write_hold <= 1'b0;
    end else begin
      write_allocate <= allocate;
      write_push <= push;
      write_hold <= hold;
    end
  end

  always @(posedge clk) begin
    write_cancel <= cancel;
    write_same <= advance & early_same;
    write_free <= free_onehot;
    write_hits <= lookup_hits;
    write_flow <= lookup_flow;
    write_slot <= new_slot;
    write_held <= held_event;
  end

  // OUTPUT SELECTS
  // Entries that the registered write changes give its data in place of their own.
  reg [ENTRY_BITS-1:0] fill_encoded;
  reg [5:0]            used_total;
  reg [97:0]           held_selected;
  reg [97:0]           early_selected;
  reg [7:0]            tail_selected;
  integer              scan;

  always @(*) begin
    fill_encoded = {ENTRY_BITS{1'b0}};
    used_total = 6'd0;
    held_selected = write_held & {98{|(lookup_hits & write_word)}};
    early_selected = write_held & {98{|(early_hits & write_word)}};
    tail_selected = write_slot & {8{|(lookup_hits & write_list)}};
    for (scan = MISS_ENTRIES - 1; scan >= 0; scan = scan - 1) begin
      if (fill_hits[scan])
        fill_encoded = scan[ENTRY_BITS-1:0];
      used_total = used_total + {5'd0, view_valid[scan]};
      held_selected = held_selected | (entry_held[98*scan +: 98] & {98{lookup_hits[scan] & ~write_word[scan]}});
      early_selected = early_selected | (entry_held[98*scan +: 98] & {98{early_hits[scan] & ~write_word[scan]}});
      tail_selected = tail_selected | (entry_tail[8*scan +: 8] & {8{lookup_hits[scan] & ~write_list[scan]}});
    end
  end

  assign lookup_match = |lookup_hits;
  assign lookup_draining = |(lookup_hits & view_draining);
  assign lookup_held = held_selected;
  assign lookup_tail = tail_selected;
  assign early_held = early_selected;

  assign free_available = ~(&view_valid);
  assign used_count = used_total;

  assign fill_match = |fill_hits;
  assign fill_index = fill_encoded;

  // DRAIN VIEW
  wire       drain_list;
  wire       drain_hit;
  wire       drain_word;
  wire [8:0] drain_count_kept;

  assign drain_list = write_list[drain_index];
  assign drain_hit = write_hits[drain_index];
  assign drain_word = write_word[drain_index];
  assign drain_count_kept = entry_count[9*drain_index +: 9];

  assign drain_head = (drain_list & ~drain_hit) ? write_slot : entry_head[8*drain_index +: 8];
  assign drain_tail = drain_list ? write_slot : entry_tail[8*drain_index +: 8];
  assign drain_count = ~drain_list ? drain_count_kept : drain_hit ? drain_count_kept + 9'd1 : 9'd0;
  assign drain_held = drain_word ? write_held : entry_held[98*drain_index +: 98];

  // ENTRY UPDATE
  // The registered write lands first, then the release or mark of this cycle, as the two
  // would have followed each other.
  generate
    for (entry = 0; entry < MISS_ENTRIES; entry = entry + 1) begin : g_entry
      reg        valid;
      reg        draining;
      reg [23:0] flow;
      reg [7:0]  head;
      reg [7:0]  tail;
      reg [8:0]  count;
      reg [97:0] held;
      wire       drain_here;
      wire       list_clk;
      wire       held_clk;

      assign drain_here = drain_index == entry;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
          draining <= 1'b0;
        end else if (release_entry && drain_here) begin
          valid <= 1'b0;
          draining <= 1'b0;
        end else begin
          valid <= view_valid[entry];
          draining <= view_draining[entry] | (mark_draining & drain_here);
        end
      end

      ccc_clock_gate u_list_cg (
        .clk         (clk),
        .enable      (write_list[entry]),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
      );

      always @(posedge list_clk) begin
        tail <= write_slot;
        if (!write_hits[entry]) begin
          flow <= write_flow;
          head <= write_slot;
          count <= 9'd0;
        end else begin
          count <= count + 9'd1;
        end
      end

      ccc_clock_gate u_held_cg (
        .clk         (clk),
        .enable      (write_word[entry]),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      always @(posedge held_clk) begin
        held <= write_held;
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
