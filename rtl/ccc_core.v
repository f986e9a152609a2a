// Issue, lookup, update and miss-tracking pipeline of the congestion context cache.
module ccc_core #(
  parameter MISS_ENTRIES = 16
) (
  input           clk,
  input           rst_n,
  input           scan_en,

  input           event_valid,
  input  [97:0]   event_data,
  output          event_ready,
  output          rate_valid,
  output [65:0]   rate_data,
  input           rate_ready,
  output          miss_valid,
  output [161:0]  miss_data,
  input           miss_ready,
  input           fill_valid,
  input  [153:0]  fill_data,
  output          fill_ready,

  input           port_block,

  output [3:0]    tag_ce,
  output [3:0]    tag_we,
  output [31:0]   tag_addr,
  output [255:0]  tag_wdata,
  input  [255:0]  tag_rdata,

  output [7:0]    bank_ce,
  output [7:0]    bank_we,
  output [63:0]   bank_addr,
  output [1023:0] bank_wdata,
  input  [1023:0] bank_rdata,

  output          pend_ce,
  output          pend_we,
  output [7:0]    pend_addr,
  output [127:0]  pend_wdata,
  input  [127:0]  pend_rdata,

  input  [19:0]   cfg_rate_max,
  input  [19:0]   cfg_rate_min,
  input  [19:0]   cfg_rate_ai,
  input  [9:0]    cfg_alpha_init,
  input  [3:0]    cfg_alpha_shift,
  input  [3:0]    cfg_byte_step,

  input           inject_enable,
  input           inject_double,
  input  [1:0]    inject_macro,
  input  [7:0]    inject_set,
  input  [5:0]    inject_bit,

  input           flush_start,
  output          flush_busy,

  output          init_done,
  output          sync_done,
  output [8:0]    pend_free,
  output [5:0]    miss_used,

  output          count_event,
  output          count_merged,
  output          count_hit,
  output          count_fetch,
  output          count_fill,
  output          count_writeback,
  output          count_replay,
  output          count_double,
  output          count_dropped,
  output          count_update
);

  localparam ENTRY_BITS = (MISS_ENTRIES > 16) ? 5 : (MISS_ENTRIES > 8) ? 4 : 3;

  localparam [2:0] KIND_EVENT = 3'd0;
  localparam [2:0] KIND_PEND = 3'd1;
  localparam [2:0] KIND_FILL1 = 3'd2;
  localparam [2:0] KIND_FILL2 = 3'd3;
  localparam [2:0] KIND_FLUSH = 3'd4;

  localparam [1:0] FILL_IDLE = 2'd0;
  localparam [1:0] FILL_SECOND = 2'd1;
  localparam [1:0] FILL_DRAIN = 2'd2;
  localparam [1:0] FILL_HELD = 2'd3;

  localparam [1:0] REQUEST_FETCH = 2'd0;
  localparam [1:0] REQUEST_WRITEBACK = 2'd1;
  localparam [1:0] REQUEST_SYNC = 2'd2;

  // STALL SLICES
  // Each group of enables takes its own registered copy of the stall. The wide registers
  // have one copy for each 32-bit quarter, from the first slice named.
  localparam SLICE_ISSUE = 0;           // issue arbiter, TR, tag port, miss table, replay queue
  localparam SLICE_TC = 1;
  localparam SLICE_CR = 2;
  localparam SLICE_BUFFER = 3;          // write buffer reads and matches
  localparam SLICE_CD = 4;
  localparam SLICE_UP = 5;
  localparam SLICE_OPERANDS = 6;        // count and time of the op in UP
  localparam SLICE_LOOP = 7;            // pre-terms and loop selects
  localparam SLICE_OUT = 8;             // OUT, the ports and the next stall
  localparam SLICE_TR_PAYLOAD = 9;
  localparam SLICE_TC_PAYLOAD = 13;
  localparam SLICE_CR_PAYLOAD = 17;
  localparam SLICE_CD_PAYLOAD = 21;
  localparam SLICE_UP_CONTEXT = 25;
  localparam SLICE_RESULT = 29;
  localparam STALL_SLICES = 33;

  // STAGE REGISTERS
  // tr is the issue register; every stage moves together unless the pipeline stalls.
  reg         tr_valid;
  reg [2:0]   tr_kind;
  reg [127:0] tr_payload;
  reg [7:0]   tr_set;
  reg [2:0]   tr_way;
  reg         tr_carried;
  reg         tr_replay;
  reg         tr_first;

  reg         tc_valid;
  reg [2:0]   tc_kind;
  reg [127:0] tc_payload;
  reg [7:0]   tc_set;
  reg [2:0]   tc_way;
  reg [7:0]   tc_way_onehot;
  reg         tc_carried;
  reg         tc_replay;
  reg         tc_first;

  reg         cr_valid;
  reg         cr_cancel;         // ECC error of an event op, or an invalid way of a flush op
  wire        cr_live;
  reg [2:0]   cr_kind;
  reg [127:0] cr_payload;
  reg [7:0]   cr_set;
  reg [2:0]   cr_way;
  reg [7:0]   cr_bank;           // cr_way one-hot, for the bank stall
  reg [7:0]   cd_bank;           // cd_way one-hot, for the write buffer lookup
  reg         cr_write;
  reg         cr_read_wanted;
  reg         cr_victim;
  reg         cr_fetch;
  reg         cr_line;
  reg [15:0]  cr_line_tag;
  reg         cr_first;

  reg         cd_valid;
  reg [2:0]   cd_kind;
  reg [127:0] cd_payload;
  reg [7:0]   cd_set;
  reg [2:0]   cd_way;
  reg         cd_write;
  reg         cd_fetch;
  reg         cd_line;
  reg [15:0]  cd_line_tag;
  reg         cd_first;

  reg         up_valid;
  reg [2:0]   up_kind;
  reg [25:0]  up_flow_type;
  reg [23:0]  up_count;
  reg [21:0]  up_time;
  reg [7:0]   up_set;
  reg [2:0]   up_way;
  reg         up_write;
  reg         up_fetch;
  reg         up_line;
  reg [15:0]  up_line_tag;
  reg [127:0] up_context;
  reg [54:0]  up_terms;

  reg         out_valid;
  reg [2:0]   out_kind;
  reg [25:0]  out_flow_type;
  reg [7:0]   out_set;
  reg [2:0]   out_way;
  reg         out_write;
  reg         out_fetch;
  reg         out_writeback;
  reg [15:0]  out_line_tag;
  reg [127:0] result_context;
  reg [127:0] writeback_context;

  wire [STALL_SLICES-1:0] advance_slice;
  wire                    tc_event;
  wire [207:0]            corrected_data;
  reg  [7:0]              sync_tag;         // not cleared by a core reset
  reg                     reset_last;

  // INIT WALK
  wire       init_active;
  wire [7:0] init_set;

  ccc_init_walk u_init (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_block (port_block),
    .active     (init_active),
    .set        (init_set),
    .done       (init_done)
  );

  // EVENT PORT AND MERGER
  wire        merger_open;
  wire        merger_valid;
  wire [97:0] merger_event;
  wire        merger_take;
  wire        merger_accepted;
  wire        merger_merged;

  assign merger_open = init_done & sync_done & ~port_block & ~flush_busy;

  ccc_merger u_merger (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .open        (merger_open),
    .event_valid (event_valid),
    .event_data  (event_data),
    .event_ready (event_ready),
    .out_valid   (merger_valid),
    .out_event   (merger_event),
    .out_take    (merger_take),
    .accepted    (merger_accepted),
    .merged      (merger_merged)
  );

  // MISS TABLE
  wire                  entry_match;
  wire                  entry_draining;
  wire [97:0]           entry_held;
  wire [97:0]           entry_early_held;
  wire [7:0]            entry_tail;
  wire                  entry_free;
  wire [5:0]            entry_used;
  wire                  table_allocate;
  wire                  table_push;
  wire                  table_hold;
  wire                  tc_error;
  wire [97:0]           table_held_event;
  wire [23:0]           intake_flow;
  wire                  intake_match;
  wire [ENTRY_BITS-1:0] intake_index;
  wire [ENTRY_BITS-1:0] drain_index;
  wire                  mark_draining;
  wire                  release_entry;
  wire [7:0]            fill_head;
  wire [7:0]            fill_tail;
  wire [8:0]            fill_count;
  wire [97:0]           fill_held;
  wire                  ready_valid;
  wire [ENTRY_BITS-1:0] ready_index;
  wire [23:0]           ready_flow;
  wire [127:0]          ready_context;
  wire                  slot_free;
  wire [7:0]            free_slot;

  ccc_miss_table #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .early_flow         (tr_payload[97:74]),
    .advance            (advance_slice[SLICE_ISSUE]),
    .early_held         (entry_early_held),
    .lookup_flow        (tc_payload[97:74]),
    .lookup_match       (entry_match),
    .lookup_draining    (entry_draining),
    .lookup_held        (entry_held),
    .lookup_tail        (entry_tail),
    .free_available     (entry_free),
    .used_count         (entry_used),
    .allocate           (table_allocate),
    .push               (table_push),
    .hold               (table_hold),
    .cancel             (tc_error),
    .new_slot           (free_slot),
    .held_event         (table_held_event),
    .fill_flow          (intake_flow),
    .fill_exclude       (ready_valid),
    .fill_exclude_index (ready_index),
    .fill_match         (intake_match),
    .fill_index         (intake_index),
    .drain_index        (drain_index),
    .mark_draining      (mark_draining),
    .release_entry      (release_entry),
    .drain_head         (fill_head),
    .drain_tail         (fill_tail),
    .drain_count        (fill_count),
    .drain_held         (fill_held)
  );

  assign miss_used = entry_used;

  // MISS REQUEST PORT
  wire         queue_push;
  wire [1:0]   queue_op;
  wire [23:0]  queue_flow;
  wire [127:0] queue_context;
  wire         queue_port_free;
  wire         queue_taken_push;
  wire         queue_taken_idle;
  wire         queue_kept_push;
  wire         queue_kept_idle;
  wire         queue_room;
  wire         queue_empty;

  ccc_miss_port u_miss_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (queue_push),
    .push_op      (queue_op),
    .push_flow    (queue_flow),
    .push_context (queue_context),
    .port_free       (queue_port_free),
    .full_taken_push (queue_taken_push),
    .full_taken_idle (queue_taken_idle),
    .full_kept_push  (queue_kept_push),
    .full_kept_idle  (queue_kept_idle),
    .room         (queue_room),
    .empty        (queue_empty),
    .miss_valid   (miss_valid),
    .miss_data    (miss_data),
    .miss_ready   (miss_ready)
  );

  // FILL PORT
  wire fill_taken;

  ccc_fill_intake #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .port_block     (port_block),
    .queue_room     (queue_room),
    .cfg_rate_max   (cfg_rate_max),
    .cfg_alpha_init (cfg_alpha_init),
    .sync_tag       (sync_tag),
    .match_flow     (intake_flow),
    .match_found    (intake_match),
    .match_index    (intake_index),
    .ready_valid    (ready_valid),
    .ready_index    (ready_index),
    .ready_flow     (ready_flow),
    .ready_context  (ready_context),
    .ready_taken    (fill_taken),
    .sync_done      (sync_done),
    .dropped        (count_dropped)
  );

  // PENDING LISTS
  wire        drain_start;
  wire        drain_hold;
  wire        drain_valid;
  wire [97:0] drain_event;
  wire        drain_last;
  wire        drain_busy;
  wire        push_space;

  ccc_pending u_pending (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pend_ce     (pend_ce),
    .pend_we     (pend_we),
    .pend_addr   (pend_addr),
    .pend_wdata  (pend_wdata),
    .pend_rdata  (pend_rdata),
    .slot_free   (slot_free),
    .free_slot   (free_slot),
    .alloc       (table_allocate),
    .push        (table_push),
    .cancel      (tc_error),
    .push_tail   (entry_tail),
    .push_event  (entry_held),
    .push_space  (push_space),
    .drain_start (drain_start),
    .drain_head  (fill_head),
    .drain_count (fill_count),
    .drain_tail  (fill_tail),
    .drain_hold  (drain_hold),
    .drain_valid (drain_valid),
    .drain_event (drain_event),
    .drain_last  (drain_last),
    .drain_busy  (drain_busy),
    .free_count  (pend_free)
  );

  // REPLAY QUEUE
  wire         replay_push;
  wire         replay_error;
  wire [207:0] replay_push_data;
  wire         replay_push_carried;
  wire         replay_push_starved;
  wire         replay_follow;
  wire         replay_starved;
  wire         replay_cancel;
  wire         replay_valid;
  wire [97:0]  replay_event;
  wire         replay_carried;
  wire [207:0] replay_data;
  wire         replay_needs;
  wire         replay_pop;
  wire         replay_empty;

  ccc_replay_queue u_replay (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (replay_push),
    .push_error    (replay_error),
    .push_window   (tc_event),
    .push_event    (tc_payload[97:0]),
    .push_carried  (replay_push_carried),
    .push_set_data (replay_push_data),
    .push_starved  (replay_push_starved),
    .push_front    (tc_replay),
    .early_flow    (tr_payload[97:74]),
    .advance       (advance_slice[SLICE_ISSUE]),
    .lookup_flow   (tc_payload[97:74]),
    .lookup_match  (replay_follow),
    .any_starved   (replay_starved),
    .cancel        (replay_cancel),
    .cancel_set    (tr_set),
    .head_valid    (replay_valid),
    .head_event    (replay_event),
    .head_carried  (replay_carried),
    .head_set_data (replay_data),
    .head_starved  (replay_needs),
    .pop           (replay_pop),
    .empty         (replay_empty)
  );

  // A fill writes the set's tags in its second op's TC, so replays that carry the old set are
  // cancelled while that op is in TR, before any of them can issue.
  assign replay_cancel = tr_valid & (tr_kind == KIND_FILL2);

  // FLUSH WALK
  wire       pipeline_empty;
  wire       flush_quiet;
  wire       flush_draining;
  wire       flush_finished;
  wire       flush_step;
  wire [7:0] flush_set;
  wire [2:0] flush_way;
  wire       issue_flush;
  reg  [1:0] fill_state;

  assign pipeline_empty = ~tr_valid & ~tc_valid & ~cr_live & ~cd_valid & ~up_valid & ~out_valid;
  assign flush_quiet = init_done & (entry_used == 6'd0) & replay_empty & ~ready_valid &
                       (fill_state == FILL_IDLE) & ~drain_busy & pipeline_empty & ~merger_valid & ~event_ready;
  assign flush_finished = pipeline_empty & queue_empty;

  ccc_flush_walk u_flush (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (flush_start),
    .quiet      (flush_quiet),
    .step_taken (issue_flush),
    .finished   (flush_finished),
    .busy       (flush_busy),
    .draining   (flush_draining),
    .step_valid (flush_step),
    .step_set   (flush_set),
    .step_way   (flush_way)
  );

  // ISSUE ARBITER
  // Priority: the ops of a fill, replays, flush steps, events. Nothing issues during the init
  // walk, while the memory test blocks the ports, or in a stalled cycle.
  reg  [ENTRY_BITS-1:0] fill_entry;
  reg  [7:0]            fill_set;
  reg                   fill_first;
  wire                  pick_open;
  wire                  pick_fill1;
  wire                  pick_fill2;
  wire                  pick_drain;
  wire                  pick_held;
  wire                  pick_replay;
  wire                  pick_flush;
  wire                  pick_event;
  wire                  pick_any;
  wire                  issue_fill1;
  wire                  issue_fill2;
  wire                  issue_drain;
  wire                  issue_held;
  wire                  issue_replay;
  wire                  issue_event;
  wire                  replay_resources;
  reg                   replay_pushed_base;
  reg                   replay_pushed_error;
  wire                  replay_pushed;
  wire                  replay_ready;

  // The picks leave out the stall, which only gates the issue, so the issue register's data
  // selects do not wait for it.
  assign pick_open = ~port_block & ~init_active & init_done;

  // One replay is in flight at a time, and none issues in the cycle after a push. Every op that
  // issued before the replay has then left TC, so whatever the queue holds when the replay
  // reaches TC is younger than it. This also keeps the set register to one replay.
  assign replay_resources = entry_free & slot_free & push_space;
  assign replay_ready = replay_valid & (~replay_needs | replay_resources) & ~replay_pushed &
                        ~(tr_valid & tr_replay) & ~(tc_valid & tc_replay);

  always @(posedge clk) begin
    if (!rst_n) begin
      replay_pushed_base <= 1'b0;
      replay_pushed_error <= 1'b0;
    end else begin
      replay_pushed_base <= replay_push;
      replay_pushed_error <= replay_error;
    end
  end

  assign replay_pushed = replay_pushed_base | replay_pushed_error;

  assign pick_fill1 = pick_open & (fill_state == FILL_IDLE) & ready_valid & queue_room;
  assign pick_fill2 = pick_open & (fill_state == FILL_SECOND);
  assign pick_drain = pick_open & (fill_state == FILL_DRAIN) & drain_valid;
  assign pick_held = pick_open & (fill_state == FILL_HELD);
  assign pick_replay = pick_open & (fill_state == FILL_IDLE) & ~pick_fill1 & replay_ready;
  assign pick_flush = pick_open & (fill_state == FILL_IDLE) & ~pick_fill1 & replay_empty & flush_step;
  assign pick_event = pick_open & (fill_state == FILL_IDLE) & ~pick_fill1 & replay_empty &
                      (~flush_busy | flush_draining) & merger_valid;
  assign pick_any = pick_fill1 | pick_fill2 | pick_drain | pick_held | pick_replay | pick_flush | pick_event;

  assign issue_fill1 = advance_slice[SLICE_ISSUE] & pick_fill1;
  assign issue_fill2 = advance_slice[SLICE_ISSUE] & pick_fill2;
  assign issue_drain = advance_slice[SLICE_ISSUE] & pick_drain;
  assign issue_held = advance_slice[SLICE_ISSUE] & pick_held;
  assign issue_replay = advance_slice[SLICE_ISSUE] & pick_replay;
  assign issue_flush = advance_slice[SLICE_ISSUE] & pick_flush;
  assign issue_event = advance_slice[SLICE_ISSUE] & pick_event;

  assign merger_take = issue_event;
  assign replay_pop = issue_replay;
  assign fill_taken = issue_fill2;
  assign drain_start = issue_fill2;
  assign drain_hold = ~advance_slice[SLICE_ISSUE] | port_block;
  assign mark_draining = issue_fill1;
  assign release_entry = issue_held;
  assign drain_index = (fill_state == FILL_IDLE) ? ready_index : fill_entry;
  assign count_fill = issue_fill1;

  // FILL SEQUENCE
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_first <= 1'b0;
    end else begin
      if (issue_fill1)
        fill_state <= FILL_SECOND;
      if (issue_fill2)
        fill_state <= (fill_count == 9'd0) ? FILL_HELD : FILL_DRAIN;
      if (issue_drain && drain_last)
        fill_state <= FILL_HELD;
      if (issue_held)
        fill_state <= FILL_IDLE;
      if (issue_fill2)
        fill_first <= 1'b1;
      else if (issue_drain || issue_held)
        fill_first <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue_fill1) begin
      fill_entry <= ready_index;
      fill_set <= ready_flow[7:0] ^ ready_flow[15:8] ^ ready_flow[23:16];
    end
  end

  // ISSUE REGISTER
  reg [127:0] issue_payload;
  reg [2:0]   issue_kind;
  reg [7:0]   issue_set;
  wire [23:0] event_flow;
  wire [23:0] replay_flow;
  wire [7:0]  event_set;
  wire [7:0]  replay_set;
  wire [7:0]  ready_set;

  assign event_flow = merger_event[97:74];
  assign replay_flow = replay_event[97:74];
  assign event_set = event_flow[7:0] ^ event_flow[15:8] ^ event_flow[23:16];
  assign replay_set = replay_flow[7:0] ^ replay_flow[15:8] ^ replay_flow[23:16];
  assign ready_set = ready_flow[7:0] ^ ready_flow[15:8] ^ ready_flow[23:16];

  always @(*) begin
    issue_kind = KIND_EVENT;
    issue_payload = {30'd0, merger_event};
    issue_set = event_set;
    if (pick_fill1) begin
      issue_kind = KIND_FILL1;
      issue_payload = {30'd0, ready_flow, 74'd0};
      issue_set = ready_set;
    end else if (pick_fill2) begin
      issue_kind = KIND_FILL2;
      issue_payload = ready_context;
      issue_set = fill_set;
    end else if (pick_drain) begin
      issue_kind = KIND_PEND;
      issue_payload = {30'd0, drain_event};
      issue_set = fill_set;
    end else if (pick_held) begin
      issue_kind = KIND_PEND;
      issue_payload = {30'd0, fill_held};
      issue_set = fill_set;
    end else if (pick_replay) begin
      issue_payload = {30'd0, replay_event};
      issue_set = replay_set;
    end else if (pick_flush) begin
      issue_kind = KIND_FLUSH;
      issue_payload = 128'd0;
      issue_set = flush_set;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      tr_valid <= 1'b0;
    else if (advance_slice[SLICE_ISSUE])
      tr_valid <= pick_any;
  end

  integer tr_quarter;

  always @(posedge clk) begin
    if (advance_slice[SLICE_ISSUE]) begin
      tr_kind <= issue_kind;
      tr_set <= issue_set;
      tr_way <= flush_way;
      tr_carried <= pick_replay & replay_carried;
      tr_replay <= pick_replay;
      tr_first <= (pick_drain | pick_held) & fill_first;
    end
    for (tr_quarter = 0; tr_quarter < 4; tr_quarter = tr_quarter + 1)
      if (advance_slice[SLICE_TR_PAYLOAD + tr_quarter])
        tr_payload[32*tr_quarter +: 32] <= issue_payload[32*tr_quarter +: 32];
  end

  // SET REGISTER
  // Holds the corrected set of a carried replay from its issue to its TC, or the set that a
  // fill's first op read until its second op writes the new set. Replays stay out of TR and TC
  // while the fill ops pass, so one register serves both.
  reg  [207:0] set_data;
  wire         set_capture;
  wire         set_clk;
  wire         fill_capture;
  wire         fill_reading;

  assign fill_reading = tc_valid & (tc_kind == KIND_FILL1);
  assign fill_capture = advance_slice[SLICE_TC] & fill_reading;
  assign set_capture = (issue_replay & replay_carried) | fill_capture;

  ccc_clock_gate u_set_cg (
    .clk         (clk),
    .enable      (set_capture),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always @(posedge set_clk) begin
    set_data <= fill_reading ? corrected_data : replay_data;
  end

  // TAG PORT
  // Reads in TR, the scrub of a carried replay in TR, the fill's new set in its second op's TC,
  // and the init walk. The fill ops guarantee that the op after the second one reads no tags.
  reg  [2:0]   fill_victim_way;
  wire [7:0]   victim_onehot;
  wire [2:0]   victim_way;
  wire         victim_valid;
  wire [15:0]  fill_victim_tag;
  reg  [15:0]  fill_tag;
  wire         tag_read;
  wire         tag_scrub;
  wire         tag_install;
  wire         tag_install_slot;
  wire         tag_write;
  wire [7:0]   tag_set;
  wire [207:0] aged_data;
  wire [255:0] encoded_words;
  wire [31:0]  line_word;
  wire [255:0] install_words;
  wire [63:0]  inject_mask;
  wire [5:0]   inject_next_bit;

  assign tag_read = advance_slice[SLICE_ISSUE] & tr_valid & ((tr_kind == KIND_EVENT & ~tr_carried) | tr_kind == KIND_FILL1 | tr_kind == KIND_FLUSH);
  assign tag_scrub = advance_slice[SLICE_ISSUE] & tr_valid & (tr_kind == KIND_EVENT) & tr_carried;
  assign tag_install = advance_slice[SLICE_TC] & tc_valid & (tc_kind == KIND_FILL2);
  assign tag_write = init_active | tag_scrub | tag_install;
  // The address and data selects leave out the stall, which only gates the enables.
  assign tag_install_slot = tc_valid & (tc_kind == KIND_FILL2);
  assign tag_set = init_active ? init_set : tag_install_slot ? tc_set : tr_set;

  // The aged set and the new line are encoded apart, so the victim choice only selects
  // between finished words.
  ccc_tag_install u_install (
    .set_data  (set_data),
    .aged_data (aged_data)
  );

  ccc_tag_encode_set u_encode (
    .set_data  (tag_install_slot ? aged_data : set_data),
    .tag_words (encoded_words)
  );

  ccc_secded_encode u_line_encode (
    .data ({1'b1, fill_tag, 3'd0, 6'd0}),
    .word (line_word)
  );

  genvar install_way;

  generate
    for (install_way = 0; install_way < 8; install_way = install_way + 1) begin : g_install
      assign install_words[32*install_way +: 32] = (tag_install_slot & victim_onehot[install_way]) ? line_word :
                                                   encoded_words[32*install_way +: 32];
    end
  endgenerate

  assign inject_next_bit = inject_bit + 6'd1;
  assign inject_mask = (64'd1 << inject_bit) | (inject_double ? (64'd1 << inject_next_bit) : 64'd0);

  genvar macro;

  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : g_tag_port
      wire        inject_here;
      wire [63:0] word;

      assign inject_here = inject_enable & (inject_macro == macro) & (tag_set == inject_set);
      assign word = init_active ? 64'd0 : install_words[64*macro +: 64];

      assign tag_ce[macro] = tag_read | tag_write;
      assign tag_we[macro] = tag_write;
      assign tag_addr[8*macro +: 8] = tag_set;
      assign tag_wdata[64*macro +: 64] = inject_here ? word ^ inject_mask : word;
    end
  endgenerate

  // TC STAGE
  wire         lookup_hit;
  wire [2:0]   lookup_way;
  wire         lookup_single;
  wire         lookup_double;
  wire         lookup_error;

  ccc_tag_lookup u_lookup (
    .tag_words      (tag_rdata),
    .carried        (tc_carried),
    .carried_data   (set_data),
    .op_tag         (tc_payload[97:82]),
    .hit            (lookup_hit),
    .hit_way        (lookup_way),
    .any_single     (lookup_single),
    .any_double     (lookup_double),
    .corrected_data (corrected_data),
    .any_error      (lookup_error)
  );

  // HELD EVENT MERGE
  // Whether the op combines with its entry's held event is decided in TR, against the held
  // event as it is and against the one that the op in TC is writing, so the TC outcome does
  // not wait for the count adder. The merged word itself is formed in TC.
  wire        held_combine;
  wire [97:0] held_merged;
  wire        early_combine_kept;
  wire        early_combine_written;
  wire        early_follows;
  wire        unused_combine;
  wire [97:0] unused_kept;
  wire [97:0] unused_written;
  reg         combine_kept_q;
  reg         combine_written_q;
  reg         follows_q;
  reg         follows_cancel;

  ccc_merge_rule u_held_rule (
    .first   (entry_held),
    .second  (tc_payload[97:0]),
    .combine (unused_combine),
    .merged  (held_merged)
  );

  ccc_merge_rule u_kept_rule (
    .first   (entry_early_held),
    .second  (tr_payload[97:0]),
    .combine (early_combine_kept),
    .merged  (unused_kept)
  );

  ccc_merge_rule u_written_rule (
    .first   (table_held_event),
    .second  (tr_payload[97:0]),
    .combine (early_combine_written),
    .merged  (unused_written)
  );

  assign early_follows = (tr_payload[97:74] == tc_payload[97:74]) & (table_allocate | table_hold);

  always @(posedge clk) begin
    if (advance_slice[SLICE_TC]) begin
      combine_kept_q <= early_combine_kept;
      combine_written_q <= early_combine_written;
      follows_q <= early_follows;
      follows_cancel <= tc_error;
    end
  end

  assign held_combine = (follows_q & ~follows_cancel) ? combine_written_q : combine_kept_q;

  // Outcome of an event op, in priority order. The miss terms come from flops and the CAM
  // registers, and the tag hit joins them last. The ECC error arrives later still, so the
  // decisions are registered without it and a registered copy of the error cancels them in
  // the next cycle, in the miss table, the pending block, the replay queue and the CR stage.
  wire tc_reads;
  wire tc_hit;
  wire tc_needs_entry;
  wire tc_resources;
  wire tc_starved_now;
  wire tc_follow;
  wire tc_behind;
  wire tc_go;
  wire miss_draining;
  wire miss_combine;
  wire miss_allocate;
  wire miss_push;
  wire miss_starved;
  wire miss_held;
  wire tc_allocate;
  wire        flush_valid;
  wire [15:0] flush_tag;
  reg         error_q;

  assign tc_event = tc_valid & (tc_kind == KIND_EVENT);
  assign tc_follow = ~tc_replay & replay_follow;
  assign tc_behind = ~tc_replay & replay_starved;
  assign tc_reads = tc_valid & ((tc_kind == KIND_EVENT & ~tc_carried) | tc_kind == KIND_FILL1 | tc_kind == KIND_FLUSH);
  assign tc_error = ~tc_carried & lookup_error;
  assign tc_go = advance_slice[SLICE_TC] & tc_event & ~tc_follow;

  assign tc_needs_entry = ~entry_match;
  assign tc_resources = tc_needs_entry ? (entry_free & slot_free) : (slot_free & push_space);
  assign miss_draining = entry_match & entry_draining;
  assign miss_combine = entry_match & ~entry_draining & held_combine;
  assign miss_allocate = tc_needs_entry & ~tc_behind & tc_resources;
  assign miss_push = entry_match & ~entry_draining & ~held_combine & ~tc_behind & tc_resources;
  assign miss_starved = ~miss_draining & ~miss_combine & (tc_behind | ~tc_resources);
  assign miss_held = miss_combine | miss_push;

  // before the error cancel
  assign tc_hit = ~tc_follow & lookup_hit;
  assign tc_allocate = ~tc_follow & ~lookup_hit & miss_allocate;
  assign tc_starved_now = ~tc_follow & ~lookup_hit & miss_starved;

  always @(posedge clk) begin
    error_q <= tc_error;
  end

  assign replay_push = advance_slice[SLICE_TC] & tc_event & (tc_follow | (~lookup_hit & (miss_draining | miss_starved)));
  assign replay_error = advance_slice[SLICE_TC] & tc_event & tc_error;
  assign replay_push_carried = tc_carried;
  assign replay_push_data = tc_carried ? set_data : corrected_data;
  assign replay_push_starved = tc_starved_now;

  assign table_allocate = tc_go & miss_allocate & ~lookup_hit;
  assign table_push = tc_go & miss_push & ~lookup_hit;
  assign table_hold = tc_go & miss_held & ~lookup_hit;
  // The held word is picked by the early CAM and merge terms; the late outcome only gates the write.
  assign table_held_event = (entry_match & held_combine) ? held_merged : tc_payload[97:0];

  // The TC counts leave the core registered, in place of the strobe register of the register
  // file, because the late tag outcome would otherwise cross the block in its own cycle.
  reg count_hit_q;
  reg count_replay_q;
  reg count_double_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_hit_q <= 1'b0;
      count_replay_q <= 1'b0;
      count_double_q <= 1'b0;
    end else begin
      count_hit_q <= advance_slice[SLICE_TC] & tc_event & tc_hit;
      count_replay_q <= advance_slice[SLICE_TC] & tc_reads & lookup_single;
      count_double_q <= advance_slice[SLICE_TC] & tc_reads & lookup_double;
    end
  end

  assign count_hit = count_hit_q & ~error_q;
  assign count_replay = count_replay_q;
  assign count_double = count_double_q;

  // FILL VICTIM
  // The second fill op picks the victim from the set that the first one registered, so the
  // choice does not wait for the ECC correction. The pending ops of the fill keep the way.
  ccc_tag_victim u_victim (
    .set_data     (set_data),
    .start_way    (tc_set[2:0]),
    .victim_onehot (victim_onehot),
    .victim_way   (victim_way),
    .victim_valid (victim_valid)
  );

  always @(posedge clk) begin
    if (fill_capture)
      fill_tag <= tc_payload[97:82];
    if (tag_install)
      fill_victim_way <= victim_way;
  end

  reg [15:0] victim_tag_selected;
  integer    victim_scan;

  always @(*) begin
    victim_tag_selected = 16'd0;
    for (victim_scan = 0; victim_scan < 8; victim_scan = victim_scan + 1)
      victim_tag_selected = victim_tag_selected | (set_data[26*victim_scan + 9 +: 16] & {16{victim_onehot[victim_scan]}});
  end

  assign fill_victim_tag = victim_tag_selected;

  // A flush op takes its own way from the corrected set, where a double error reads as invalid.
  // An invalid way cancels the op in CR, like an ECC error does for an event.
  reg [15:0] flush_tag_selected;
  reg        flush_valid_selected;
  integer    flush_scan;

  always @(*) begin
    flush_tag_selected = 16'd0;
    flush_valid_selected = 1'b0;
    for (flush_scan = 0; flush_scan < 8; flush_scan = flush_scan + 1) begin
      flush_tag_selected = flush_tag_selected | (corrected_data[26*flush_scan + 9 +: 16] & {16{tc_way_onehot[flush_scan]}});
      flush_valid_selected = flush_valid_selected | (corrected_data[26*flush_scan + 25] & tc_way_onehot[flush_scan]);
    end
  end

  assign flush_valid = flush_valid_selected;
  assign flush_tag = flush_tag_selected;

  // TC TO CR
  reg       next_cr_valid;
  reg [2:0] next_cr_way;
  reg       next_cr_write;
  reg       next_cr_read;
  reg       next_cr_victim;
  reg       next_cr_fetch;
  reg       next_cr_line;
  reg [15:0] next_cr_line_tag;

  always @(*) begin
    next_cr_valid = 1'b0;
    next_cr_way = lookup_way;
    next_cr_write = 1'b0;
    next_cr_read = 1'b0;
    next_cr_victim = 1'b0;
    next_cr_fetch = 1'b0;
    next_cr_line = 1'b0;
    next_cr_line_tag = fill_victim_tag;
    case (tc_kind)
      KIND_EVENT: begin
        next_cr_valid = tc_valid & ~tc_follow & (lookup_hit | miss_allocate);
        next_cr_write = tc_hit;
        next_cr_read = tc_hit;
        next_cr_fetch = tc_allocate;
      end
      KIND_PEND: begin
        next_cr_valid = tc_valid;
        next_cr_way = fill_victim_way;
        next_cr_write = 1'b1;
        next_cr_read = ~tc_first;
      end
      KIND_FILL2: begin
        next_cr_valid = tc_valid;
        next_cr_way = victim_way;
        next_cr_read = victim_valid;
        next_cr_victim = 1'b1;
        next_cr_line = victim_valid;
      end
      KIND_FLUSH: begin
        next_cr_valid = tc_valid;
        next_cr_way = tc_way;
        next_cr_read = 1'b1;
        next_cr_line = 1'b1;
        next_cr_line_tag = flush_tag;
      end
      default: begin
        next_cr_valid = 1'b0;
      end
    endcase
  end

  // TR TO TC
  always @(posedge clk) begin
    if (!rst_n)
      tc_valid <= 1'b0;
    else if (advance_slice[SLICE_TC])
      tc_valid <= tr_valid;
  end

  integer tc_quarter;

  always @(posedge clk) begin
    if (advance_slice[SLICE_TC]) begin
      tc_kind <= tr_kind;
      tc_set <= tr_set;
      tc_way <= tr_way;
      tc_way_onehot <= 8'd1 << tr_way;
      tc_carried <= tr_carried;
      tc_replay <= tr_replay;
      tc_first <= tr_first;
    end
    for (tc_quarter = 0; tc_quarter < 4; tc_quarter = tc_quarter + 1)
      if (advance_slice[SLICE_TC_PAYLOAD + tc_quarter])
        tc_payload[32*tc_quarter +: 32] <= tr_payload[32*tc_quarter +: 32];
  end

  // CR STAGE
  wire [7:0]    buffer_full_moving;
  wire [7:0]    buffer_full_held;
  wire [7:0]    bank_pick;
  wire [1023:0] buffer_data;
  wire          forward_near;
  wire          forward_far;
  wire          cr_read;

  // The forwarding compares of the op entering CR are made in TC against the ops then in CR
  // and CD, which move on with it, so the bank stall is decided from flops.
  reg        forward_near_q;
  reg        forward_far_q;
  wire       next_forward_near;
  wire       next_forward_far;

  assign next_forward_near = cr_live & cr_write & (cr_set == tc_set) & (cr_way == next_cr_way);
  assign next_forward_far = cd_valid & cd_write & (cd_set == tc_set) & (cd_way == next_cr_way);

  always @(posedge clk) begin
    if (advance_slice[SLICE_CR]) begin
      forward_near_q <= next_forward_near;
      forward_far_q <= next_forward_far;
    end
  end

  assign forward_near = forward_near_q;
  assign forward_far = forward_far_q;
  assign cr_live = cr_valid & ~cr_cancel;
  assign cr_read = cr_live & cr_read_wanted & ~forward_near & ~forward_far;

  always @(posedge clk) begin
    if (!rst_n)
      cr_valid <= 1'b0;
    else if (advance_slice[SLICE_CR])
      cr_valid <= next_cr_valid;
  end

  integer cr_quarter;

  always @(posedge clk) begin
    if (advance_slice[SLICE_CR]) begin
      cr_kind <= tc_kind;
      cr_cancel <= (tc_event & tc_error) | (tc_valid & (tc_kind == KIND_FLUSH) & ~flush_valid);
      cr_set <= tc_set;
      cr_way <= next_cr_way;
      cr_bank <= 8'd1 << next_cr_way;
      cr_write <= next_cr_write;
      cr_read_wanted <= next_cr_read;
      cr_victim <= next_cr_victim;
      cr_fetch <= next_cr_fetch;
      cr_line <= next_cr_line;
      cr_line_tag <= next_cr_line_tag;
      cr_first <= tc_first & (tc_kind == KIND_PEND);
    end
    for (cr_quarter = 0; cr_quarter < 4; cr_quarter = cr_quarter + 1)
      if (advance_slice[SLICE_CR_PAYLOAD + cr_quarter])
        cr_payload[32*cr_quarter +: 32] <= tc_payload[32*cr_quarter +: 32];
  end

  // CD STAGE
  always @(posedge clk) begin
    if (!rst_n)
      cd_valid <= 1'b0;
    else if (advance_slice[SLICE_CD])
      cd_valid <= cr_live;
  end

  integer cd_quarter;

  always @(posedge clk) begin
    if (advance_slice[SLICE_CD]) begin
      cd_kind <= cr_kind;
      cd_set <= cr_set;
      cd_way <= cr_way;
      cd_bank <= cr_bank;
      cd_write <= cr_write;
      cd_fetch <= cr_fetch;
      cd_line <= cr_line;
      cd_line_tag <= cr_line_tag;
      cd_first <= cr_first;
    end
    for (cd_quarter = 0; cd_quarter < 4; cd_quarter = cd_quarter + 1)
      if (advance_slice[SLICE_CD_PAYLOAD + cd_quarter])
        cd_payload[32*cd_quarter +: 32] <= cr_payload[32*cd_quarter +: 32];
  end

  // The second fill op carries the fill context; its first pending op picks it up in CD.
  reg  [127:0] fill_context;
  wire         fill_context_clk;

  ccc_clock_gate u_fill_context_cg (
    .clk         (clk),
    .enable      (advance_slice[SLICE_CD] & cd_valid & (cd_kind == KIND_FILL2)),
    .test_enable (scan_en),
    .gated_clk   (fill_context_clk)
  );

  always @(posedge fill_context_clk) begin
    fill_context <= cd_payload;
  end

  wire [127:0] next_up_context;
  wire [54:0]  next_up_terms;
  wire         next_up_loop;

  // CD SOURCE SELECT
  // Each source of the CD register has a take flag registered from the CR state: the fill context
  // (cd_first), the result register, and per bank a write buffer entry or the read data. At most
  // one flag is set, so the select is an AND-OR of flops. Each write buffer reduces its own bank's
  // sources to one word, and the eight words are ORed here. As a chain of selects it mapped 1,600
  // cells larger in r17 for a four-flop change elsewhere, because ABC received it in another order.
  reg         result_take;
  reg [127:0] bank_context;
  integer     bank_scan;

  assign bank_pick = cr_bank & {8{~cr_first & ~forward_far}};

  always @(posedge clk) begin
    if (advance_slice[SLICE_CD])
      result_take <= forward_far & ~cr_first;
  end

  always @(*) begin
    bank_context = 128'd0;
    for (bank_scan = 0; bank_scan < 8; bank_scan = bank_scan + 1)
      bank_context = bank_context | buffer_data[128*bank_scan +: 128];
  end

  assign next_up_context = (fill_context & {128{cd_first}}) | (result_context & {128{result_take}}) | bank_context;
  assign next_up_loop = up_valid & up_write & (up_set == cd_set) & (up_way == cd_way);

  ccc_update_pre u_pre (
    .op_type        (cd_payload[73:72]),
    .op_count       (cd_payload[71:48]),
    .cfg_rate_ai    (cfg_rate_ai),
    .cfg_byte_step (cfg_byte_step),
    .pre_terms      (next_up_terms)
  );

  // UP STAGE
  always @(posedge clk) begin
    if (!rst_n)
      up_valid <= 1'b0;
    else if (advance_slice[SLICE_UP])
      up_valid <= cd_valid;
  end

  integer up_quarter;

  always @(posedge clk) begin
    if (advance_slice[SLICE_UP]) begin
      up_kind <= cd_kind;
      up_flow_type <= cd_payload[97:72];
      up_set <= cd_set;
      up_way <= cd_way;
      up_write <= cd_write;
      up_fetch <= cd_fetch;
      up_line <= cd_line;
      up_line_tag <= cd_line_tag;
    end
    if (advance_slice[SLICE_OPERANDS]) begin
      up_count <= cd_payload[71:48];
      up_time <= cd_payload[21:0];
    end
    if (advance_slice[SLICE_LOOP])
      up_terms <= next_up_terms;
    for (up_quarter = 0; up_quarter < 4; up_quarter = up_quarter + 1)
      if (advance_slice[SLICE_UP_CONTEXT + up_quarter])
        up_context[32*up_quarter +: 32] <= next_up_context[32*up_quarter +: 32];
  end

  // UPDATE LOOP
  wire [127:0] loop_context;
  wire [127:0] updated_context;

  // The loop select drives the whole context, so it is held in eight copies of its flop, each
  // selecting 16 bits. The keep attribute stops synthesis from merging them again.
  genvar copy;

  generate
    for (copy = 0; copy < 8; copy = copy + 1) begin : g_loop_select
      reg up_loop;

      (* keep *)
      always @(posedge clk) begin
        if (advance_slice[SLICE_LOOP])
          up_loop <= next_up_loop;
      end

      assign loop_context[16*copy +: 16] = up_loop ? result_context[16*copy +: 16] : up_context[16*copy +: 16];
    end
  endgenerate

  ccc_update_loop u_loop (
    .ctx             (loop_context),
    .op_type         (up_flow_type[1:0]),
    .op_count        (up_count),
    .op_time         (up_time),
    .pre_terms       (up_terms),
    .cfg_rate_max    (cfg_rate_max),
    .cfg_rate_min    (cfg_rate_min),
    .cfg_rate_ai     (cfg_rate_ai),
    .cfg_alpha_shift (cfg_alpha_shift),
    .cfg_byte_step  (cfg_byte_step),
    .ctx_next        (updated_context)
  );

  integer result_quarter;

  always @(posedge clk) begin
    for (result_quarter = 0; result_quarter < 4; result_quarter = result_quarter + 1)
      if (advance_slice[SLICE_RESULT + result_quarter])
        result_context[32*result_quarter +: 32] <= updated_context[32*result_quarter +: 32];
  end

  // The victim of a fill and a flushed line leave through the writeback register.
  wire writeback_clk;

  ccc_clock_gate u_writeback_cg (
    .clk         (clk),
    .enable      (advance_slice[SLICE_OUT] & up_valid & up_line),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always @(posedge writeback_clk) begin
    writeback_context <= loop_context;
  end

  // OUT STAGE
  wire next_out_writeback;

  assign next_out_writeback = up_line & loop_context[127];

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance_slice[SLICE_OUT])
      out_valid <= up_valid;
  end

  always @(posedge clk) begin
    if (advance_slice[SLICE_OUT]) begin
      out_kind <= up_kind;
      out_flow_type <= up_flow_type;
      out_set <= up_set;
      out_way <= up_way;
      out_write <= up_write;
      out_fetch <= up_fetch;
      out_writeback <= next_out_writeback;
      out_line_tag <= up_line_tag;
    end
  end

  // RATE PORT
  wire rate_full_push;
  wire rate_full_idle;
  wire rate_push;

  assign rate_push = advance_slice[SLICE_OUT] & out_valid & out_write;

  ccc_rate_port u_rate_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rate_push),
    .push_data  ({out_flow_type[25:2], result_context[125:106], result_context[105:86], out_flow_type[1:0]}),
    .full_next_push (rate_full_push),
    .full_next_idle (rate_full_idle),
    .rate_valid (rate_valid),
    .rate_data  (rate_data),
    .rate_ready (rate_ready),
    .sent       (count_update)
  );

  // SYNC TAG
  // The tag is kept through a core reset and steps once at each one, so the answer to the SYNC of
  // an earlier reset never ends the wait of a later one.
  always @(posedge clk) begin
    reset_last <= rst_n;
    if (!rst_n && reset_last)
      sync_tag <= sync_tag + 8'd1;
  end

  // MISS REQUESTS
  // The SYNC after a core reset goes first, while the pipeline is still empty.
  reg         sync_owed;
  wire        out_request;
  wire [23:0] line_flow;

  assign out_request = advance_slice[SLICE_OUT] & out_valid & (out_fetch | out_writeback);
  assign line_flow = {out_line_tag, out_set ^ out_line_tag[7:0] ^ out_line_tag[15:8]};

  always @(posedge clk) begin
    if (!rst_n)
      sync_owed <= 1'b1;
    else if (!out_request)
      sync_owed <= 1'b0;
  end

  assign queue_push = out_request | sync_owed;
  assign queue_op = out_request ? (out_fetch ? REQUEST_FETCH : REQUEST_WRITEBACK) : REQUEST_SYNC;
  assign queue_flow = out_request ? (out_fetch ? out_flow_type[25:2] : line_flow) : {16'd0, sync_tag};
  assign queue_context = (out_request & ~out_fetch) ? writeback_context : 128'd0;

  assign count_fetch = out_request & out_fetch;
  assign count_writeback = out_request & ~out_fetch;

  // WRITE BUFFERS
  wire         buffer_load;
  wire [127:0] buffer_load_data;
  wire         out_clean;

  assign out_clean = out_valid & (out_kind == KIND_FLUSH) & out_writeback;
  assign buffer_load = out_valid & out_write | out_clean;
  assign buffer_load_data = out_write ? result_context : {1'b0, writeback_context[126:0]};

  genvar bank;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      ccc_write_buffer u_buffer (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .advance          (advance_slice[SLICE_BUFFER]),
        .load_request     (buffer_load & (out_way == bank)),
        .load_set         (out_set),
        .load_data        (buffer_load_data),
        .read_request     (cr_read & cr_bank[bank]),
        .read_set         (cr_set),
        .lookup           (cd_valid & cd_bank[bank]),
        .lookup_pick      (bank_pick[bank]),
        .bank_rdata       (bank_rdata[128*bank +: 128]),
        .lookup_data      (buffer_data[128*bank +: 128]),
        .nearly_full_moving (buffer_full_moving[bank]),
        .nearly_full_held (buffer_full_held[bank]),
        .bank_ce          (bank_ce[bank]),
        .bank_we          (bank_we[bank]),
        .bank_addr        (bank_addr[8*bank +: 8]),
        .bank_wdata       (bank_wdata[128*bank +: 128])
      );
    end
  endgenerate

  // STALL
  // The stall is a function of flops, so the stall of the next cycle is formed from their next
  // state and registered. It is kept in one copy for each slice of enables, because a single
  // stall net needs a deep buffer tree to reach the thousand or more enables. Each copy has a
  // process of its own, since the keep attribute of a process stops synthesis from merging
  // equal flops and that of a register vector does not.
  //
  // The next stall is formed for an advancing and for a stalled pipeline, from the next flags
  // that the ports and the write buffers give for each case, and the stall of this cycle picks
  // one last. It then reaches the copies through one select, not through the pushes, reads and
  // drains that it gates.
  wire       queue_push_moving;
  wire       moving_request;
  wire       held_request;
  wire       moving_rate_stall;
  wire       held_rate_stall;
  wire       held_bank_stall;
  wire       next_kept_stall;
  wire       next_taken_queue_stall;
  wire       next_kept_queue_stall;

  assign queue_push_moving = out_valid & (out_fetch | out_writeback) | sync_owed;

  // pipeline advancing
  assign moving_rate_stall = up_valid & up_write & (out_valid & out_write ? rate_full_push : rate_full_idle);
  assign moving_request = up_valid & (up_fetch | next_out_writeback);

  // pipeline stalled
  assign held_rate_stall = out_valid & out_write & rate_full_idle;
  assign held_bank_stall = cr_read & ~cr_victim & (|(cr_bank & buffer_full_held));
  assign held_request = out_valid & (out_fetch | out_writeback);

  assign next_kept_stall = advance_slice[SLICE_OUT] ? moving_rate_stall : held_rate_stall | held_bank_stall;

  // QUEUE STALL
  // miss_ready arrives late in the cycle, so the queue stall is registered for both outcomes of
  // the request port register and the registered outcome picks one after the copies.
  reg        taken_queue_stall_q;
  reg        kept_queue_stall_q;
  reg        queue_port_free_q;
  wire       queue_stall;

  assign next_taken_queue_stall = advance_slice[SLICE_OUT] ?
                                  moving_request & (queue_push_moving ? queue_taken_push : queue_taken_idle) :
                                  held_request & (sync_owed ? queue_taken_push : queue_taken_idle);
  assign next_kept_queue_stall = advance_slice[SLICE_OUT] ?
                                 moving_request & (queue_push_moving ? queue_kept_push : queue_kept_idle) :
                                 held_request & (sync_owed ? queue_kept_push : queue_kept_idle);

  always @(posedge clk) begin
    if (!rst_n) begin
      taken_queue_stall_q <= 1'b0;
      kept_queue_stall_q <= 1'b0;
    end else begin
      taken_queue_stall_q <= next_taken_queue_stall;
      kept_queue_stall_q <= next_kept_queue_stall;
    end
  end

  always @(posedge clk)
    queue_port_free_q <= queue_port_free;

  assign queue_stall = queue_port_free_q ? taken_queue_stall_q : kept_queue_stall_q;

  // ENTERING BANK STALL
  // The bank stall of an op that has just entered CR is applied after the copies, from flops,
  // so the tag lookup that gives its way stays out of the copies' inputs. The stall of each way
  // and the ordinary read of the op are registered as it moves, and its own cr_bank and
  // cr_cancel pick the way and drop the stall of a cancelled op. The victim read never stalls.
  wire [7:0] way_stalls;
  wire       entering_read;
  reg  [7:0] way_stalls_q;
  reg        entered_read_q;
  wire       entering_bank_stall;

  assign way_stalls = buffer_full_moving & ~({8{cr_live & cr_write & (cr_set == tc_set)}} & cr_bank) &
                      ~({8{cd_valid & cd_write & (cd_set == tc_set)}} & cd_bank);
  assign entering_read = (tc_event & tc_hit) | (tc_valid & (tc_kind == KIND_PEND) & ~tc_first) |
                         (tc_valid & (tc_kind == KIND_FLUSH));

  always @(posedge clk) begin
    if (!rst_n)
      entered_read_q <= 1'b0;
    else
      entered_read_q <= advance_slice[SLICE_OUT] & entering_read;
  end

  always @(posedge clk)
    way_stalls_q <= way_stalls;

  assign entering_bank_stall = entered_read_q & (|(cr_bank & way_stalls_q)) & ~cr_cancel;

  // STALL COPIES
  genvar slice;

  generate
    for (slice = 0; slice < STALL_SLICES; slice = slice + 1) begin : g_stall
      reg stall_copy;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n)
          stall_copy <= 1'b0;
        else
          stall_copy <= next_kept_stall;
      end

      assign advance_slice[slice] = ~(stall_copy | entering_bank_stall | queue_stall);
    end
  endgenerate

  // MERGE COUNT
  // The window and a held event can both combine in one cycle; the second count waits. Both
  // next counts are registered, and the registered held merge, cancelled by an ECC error,
  // picks one in the next cycle.
  wire [7:0] merged_owed;
  reg  [7:0] owed_merge_q;
  reg  [7:0] owed_other_q;
  reg        held_merge_q;
  reg        count_merged_q;
  wire       held_merge;
  wire       held_merge_live;
  wire       owed_any;
  wire [7:0] owed_up;
  wire [7:0] owed_down;

  assign held_merge = tc_go & miss_combine & ~lookup_hit;
  assign held_merge_live = held_merge_q & ~error_q;
  assign merged_owed = held_merge_live ? owed_merge_q : owed_other_q;
  assign owed_any = merged_owed != 8'd0;
  assign owed_up = merged_owed + 8'd1;
  assign owed_down = merged_owed - 8'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      owed_other_q <= 8'd0;
      held_merge_q <= 1'b0;
      count_merged_q <= 1'b0;
    end else begin
      owed_other_q <= (owed_any & ~merger_merged) ? owed_down : merged_owed;
      held_merge_q <= held_merge;
      count_merged_q <= merger_merged | owed_any;
    end
  end

  always @(posedge clk) begin
    owed_merge_q <= merger_merged ? owed_up : merged_owed;
  end

  assign count_merged = count_merged_q | held_merge_live;
  assign count_event = merger_accepted;

endmodule
