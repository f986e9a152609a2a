// Pending lists: free-slot map, push queue and list drain on the pending macro.
module ccc_pending (
  input          clk,
  input          rst_n,
  input          scan_en,
  output         pend_ce,
  output         pend_we,
  output [7:0]   pend_addr,
  output [127:0] pend_wdata,
  input  [127:0] pend_rdata,
  output         slot_free,
  output [7:0]   free_slot,
  input          alloc,
  input          push,
  input          cancel,          // the alloc or push of this cycle is void
  input  [7:0]   push_tail,
  input  [97:0]  push_event,
  output         push_space,
  input          drain_start,
  input  [7:0]   drain_head,
  input  [8:0]   drain_count,
  input  [7:0]   drain_tail,
  input          drain_hold,
  output         drain_valid,
  output [97:0]  drain_event,
  output         drain_last,
  output         drain_busy,
  output [8:0]   free_count
);

  localparam QUEUE = 3;

  // PUSH QUEUE STATE
  reg  [QUEUE-1:0] queue_valid;
  wire [QUEUE-1:0] queue_clk;

  // DRAIN STATE
  reg  [8:0]   reads_left;
  reg          start_pending;     // held in the start cycle, first read still to do
  reg  [7:0]   start_address;
  reg          output_valid;
  reg          output_last;
  reg          output_bypass;     // output comes from the bypass register, not the macro
  reg  [105:0] bypass_word;
  wire         bypass_clk;

  // FREE MAP STATE
  reg  [255:0] free_map;          // one bit per slot, set when free
  reg  [7:0]   offer_taken;       // next offer if the last cycle took a slot
  reg  [7:0]   offer_kept;        // next offer otherwise
  reg          free_taken;
  reg          free_kept;
  reg  [8:0]   free_count_q;      // leads the count by a slot taken in the previous cycle
  reg          take_q;
  reg  [7:0]   taken_slot_q;
  reg          read_free_valid;
  reg  [7:0]   read_free_slot;
  reg          tail_free_valid;
  reg  [7:0]   tail_free_slot;

  // PUSH REGISTER
  // The alloc and push requests come from the late TC outcome, so a push is registered with
  // its word and queue place and is written one cycle later. The queue, the bypass and the
  // free-slot offer are read through it, so every output is as if it had been written at once.
  reg              push_q;
  reg              cancel_q;          // ECC error of the requesting op, which arrives last
  wire             take_live;
  wire             push_live;
  reg  [7:0]       push_tail_q;
  reg  [105:0]     push_word_q;
  reg  [QUEUE-1:0] push_place_q;
  reg              push_read_q;       // the push named the slot read in its cycle
  reg              push_queued_q;     // that read was served from the queue
  wire             push_enter_q;
  wire             push_bypass_q;
  wire [7:0]       free_slot_view;
  wire             slot_free_view;
  wire [QUEUE-1:0] queue_valid_view;
  wire [7:0]       queue_slot_view [0:QUEUE-1];
  wire [105:0]     queue_word_view [0:QUEUE-1];
  wire             output_bypass_view;
  wire [105:0]     bypass_word_view;

  assign take_live = take_q & ~cancel_q;
  assign push_live = push_q & ~cancel_q;
  assign push_enter_q = push_live & ~push_read_q;
  assign push_bypass_q = push_live & push_read_q;
  assign free_slot_view = take_live ? offer_taken : offer_kept;
  assign slot_free_view = take_live ? free_taken : free_kept;
  assign queue_valid_view = queue_valid | (push_place_q & {QUEUE{push_enter_q}});
  assign output_bypass_view = output_bypass | push_bypass_q;
  assign bypass_word_view = (push_bypass_q & ~push_queued_q) ? push_word_q : bypass_word;

  // DRAIN READ
  // The link of the word on the macro output addresses the next read in the same cycle.
  wire [105:0] output_word;
  wire [7:0]   link;
  wire         read_wanted;
  wire         read_now;
  wire [7:0]   read_address;
  wire [8:0]   reads_remaining;
  wire [8:0]   reads_left_next;

  assign output_word = output_bypass_view ? bypass_word_view : pend_rdata[105:0];
  assign link = output_word[105:98];

  assign reads_remaining = drain_start ? drain_count : reads_left;
  assign read_wanted = reads_remaining != 9'd0;
  assign read_now = read_wanted & ~drain_hold;
  assign read_address = drain_start ? drain_head : (start_pending ? start_address : link);
  assign reads_left_next = reads_remaining - {8'd0, read_now};

  // QUEUE LOOKUP BY SLOT
  // A slot still in the queue is served from it, and its entry is dropped since the slot is freed.
  wire [QUEUE-1:0] queue_hit;
  wire             queue_hit_any;
  wire             push_read;
  reg  [105:0]     queue_selected;
  wire [105:0]     push_word;
  integer          entry;

  genvar queue_index;
  generate
    for (queue_index = 0; queue_index < QUEUE; queue_index = queue_index + 1) begin : queue_match
      assign queue_hit[queue_index] = queue_valid_view[queue_index] & (queue_slot_view[queue_index] == read_address);
    end
  endgenerate

  assign push_word = {free_slot_view, push_event};
  assign push_read = read_now & (push_tail == read_address);
  assign queue_hit_any = |queue_hit;

  always @(*) begin
    queue_selected = 106'd0;
    for (entry = 0; entry < QUEUE; entry = entry + 1)
      queue_selected = queue_selected | (queue_word_view[entry] & {106{queue_hit[entry]}});
  end

  // QUEUE WRITE AND PUSH
  // Writes go out only in cycles with no drain read wanted, so the macro address does not
  // depend on the late drain_hold.
  wire [QUEUE-1:0] write_select;
  wire [QUEUE-1:0] push_select;
  wire [QUEUE-1:0] queue_free;
  wire             write_now;
  wire [7:0]       write_slot;
  wire [105:0]     write_word;

  assign write_select = queue_valid_view & ~(queue_valid_view - 3'd1);
  assign write_now = ~read_wanted & (|queue_valid_view);
  assign write_slot = (queue_slot_view[0] & {8{write_select[0]}}) | (queue_slot_view[1] & {8{write_select[1]}}) | (queue_slot_view[2] & {8{write_select[2]}});
  assign write_word = (queue_word_view[0] & {106{write_select[0]}}) | (queue_word_view[1] & {106{write_select[1]}}) | (queue_word_view[2] & {106{write_select[2]}});

  assign queue_free = ~queue_valid_view;
  assign push_select = queue_free & ~(queue_free - 3'd1);
  assign push_space = |queue_free;

  // MACRO PORT
  assign pend_ce = read_now | write_now;
  assign pend_we = write_now;
  assign pend_addr = read_wanted ? read_address : write_slot;
  assign pend_wdata = {22'd0, write_word};

  // DRAIN OUTPUT
  assign drain_valid = output_valid;
  assign drain_event = output_word[97:0];
  assign drain_last = output_last;
  assign drain_busy = output_valid | (reads_left != 9'd0) | start_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= 9'd0;
      start_pending <= 1'b0;
      output_valid <= 1'b0;
      output_last <= 1'b0;
      output_bypass <= 1'b0;
      queue_valid <= {QUEUE{1'b0}};
      read_free_valid <= 1'b0;
      tail_free_valid <= 1'b0;
      push_q <= 1'b0;
    end else begin
      reads_left <= reads_left_next;
      start_pending <= (drain_start ? read_wanted : start_pending) & ~read_now;
      output_valid <= read_now | (output_valid & drain_hold);
      if (read_now)
        output_last <= reads_left_next == 9'd0;
      output_bypass <= read_now ? queue_hit_any : output_bypass_view;
      queue_valid <= queue_valid_view & ~(queue_hit & {QUEUE{read_now}}) & ~(write_select & {QUEUE{write_now}});
      read_free_valid <= read_now;
      tail_free_valid <= drain_start;
      push_q <= push;
    end
  end

  always @(posedge clk) begin
    cancel_q <= cancel;
    push_tail_q <= push_tail;
    push_word_q <= push_word;
    push_place_q <= push_select;
    push_read_q <= push_read;
    push_queued_q <= queue_hit_any;
  end

  always @(posedge clk) begin
    if (read_now)
      read_free_slot <= read_address;
    if (drain_start)
      tail_free_slot <= drain_tail;
    if (drain_start)
      start_address <= drain_head;
  end

  // QUEUE AND BYPASS STORAGE
  generate
    for (queue_index = 0; queue_index < QUEUE; queue_index = queue_index + 1) begin : queue_entry
      wire         load;
      reg  [7:0]   slot_q;
      reg  [105:0] word_q;

      assign load = push_enter_q & push_place_q[queue_index];

      ccc_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (queue_clk[queue_index])
      );

      always @(posedge queue_clk[queue_index]) begin
        slot_q <= push_tail_q;
        word_q <= push_word_q;
      end

      assign queue_slot_view[queue_index] = load ? push_tail_q : slot_q;
      assign queue_word_view[queue_index] = load ? push_word_q : word_q;
    end
  endgenerate

  // A read served from the queue loads the bypass register at once. A read of the slot that
  // the registered push names loads it one cycle later, unless a new read replaces it.
  wire bypass_from_queue;
  wire bypass_from_push;

  assign bypass_from_queue = read_now & queue_hit_any;
  assign bypass_from_push = push_bypass_q & ~push_queued_q;

  ccc_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_from_queue | bypass_from_push),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always @(posedge bypass_clk)
    bypass_word <= bypass_from_queue ? queue_selected : push_word_q;

  // FREE MAP
  // Freed slots join the map one cycle after the read, so the find-first works from flops only.
  // The slot on offer is masked out of the search, and the late alloc or push only picks the
  // next offer. The taken slot leaves the map in the next cycle, where it is masked as well.
  wire [255:0] read_free_onehot;
  wire [255:0] tail_free_onehot;
  wire [255:0] taken_onehot;
  wire [255:0] offer_onehot;
  wire [255:0] map_base;
  wire [255:0] search_map;
  wire         take;
  wire [7:0]   first_free;
  wire         search_any;
  wire [510:0] node_any;          // find-first tree in heap order, leaves from node 255 on
  wire [7:0]   node_index [0:510];

  assign read_free_onehot = (256'd1 << read_free_slot) & {256{read_free_valid}};
  assign tail_free_onehot = (256'd1 << tail_free_slot) & {256{tail_free_valid}};
  assign taken_onehot = (256'd1 << taken_slot_q) & {256{take_live}};
  assign offer_onehot = (256'd1 << free_slot_view) & {256{slot_free_view}};
  assign map_base = (free_map | read_free_onehot | tail_free_onehot) & ~taken_onehot;
  assign search_map = map_base & ~offer_onehot;
  assign take = alloc | push;

  genvar node;
  generate
    for (node = 0; node < 511; node = node + 1) begin : find_first
      if (node >= 255) begin : leaf
        localparam [7:0] SLOT = node - 255;
        assign node_any[node] = search_map[SLOT];
        assign node_index[node] = SLOT;
      end else begin : branch
        assign node_any[node] = node_any[2*node+1] | node_any[2*node+2];
        assign node_index[node] = node_any[2*node+1] ? node_index[2*node+1] : node_index[2*node+2];
      end
    end
  endgenerate

  assign first_free = node_index[0];
  assign search_any = node_any[0];

  assign slot_free = slot_free_view;
  assign free_slot = free_slot_view;
  assign free_count = free_count_q - {8'd0, take_live};

  // Both next offers are formed here, and the registered take picks one in the next cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {256{1'b1}};
      offer_kept <= 8'd0;
      free_kept <= 1'b1;
      free_taken <= 1'b0;
      free_count_q <= 9'd256;
      take_q <= 1'b0;
    end else begin
      free_map <= map_base;
      offer_kept <= slot_free_view ? free_slot_view : first_free;
      free_kept <= slot_free_view | search_any;
      free_taken <= search_any;
      free_count_q <= free_count_q - {8'd0, take_live} + {8'd0, read_free_valid} + {8'd0, tail_free_valid};
      take_q <= take;
    end
  end

  always @(posedge clk) begin
    offer_taken <= first_free;
    taken_slot_q <= free_slot_view;
  end

endmodule
