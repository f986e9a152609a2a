// Four-entry write buffer and port control of one context bank.
module ccc_write_buffer (
  input          clk,
  input          rst_n,
  input          scan_en,

  // load from the result register at OUT and read at CR, both made only when the pipeline advances
  input          advance,
  input          load_request,
  input  [7:0]   load_set,
  input  [127:0] load_data,
  input          read_request,
  input  [7:0]   read_set,

  // lookup at CD, matched at CR; the looked-up set is never drained in that cycle
  input          lookup,
  input          lookup_pick,      // the op entering CD takes its context from this bank
  input  [127:0] bank_rdata,
  output [127:0] lookup_data,      // the bank's context word, zero unless this bank is taken

  output         nearly_full_moving, // three or more entries in the next cycle if the pipeline advances
  output         nearly_full_held,   // the same if it stalls

  // bank port
  output         bank_ce,
  output         bank_we,
  output [7:0]   bank_addr,
  output [127:0] bank_wdata
);

  reg  [3:0]   entry_valid;
  wire [31:0]  entry_set;
  wire [511:0] entry_data;
  wire         read;

  assign read = advance & read_request;

  // ENTRY MATCH
  // The CD lookup is matched while its op is in CR, against the entries as they will stand
  // after this cycle's drain and load, so the CD data selects start from flops. A stall only
  // drains other sets, so the registered match holds through it.
  wire [3:0] load_match;
  wire [3:0] read_match;
  wire [3:0] lookup_next;
  reg  [3:0] lookup_match;

  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_match
      assign load_match[index] = entry_valid[index] & (entry_set[8*index +: 8] == load_set);
      assign read_match[index] = entry_valid[index] & (entry_set[8*index +: 8] == read_set);
    end
  endgenerate

  // DRAIN
  // The entry that the CD stage is looking up stays, so that a read held by a stall still
  // finds its data in the buffer.
  wire [3:0] drain_candidate;
  reg  [3:0] drain_select;
  reg  [1:0] drain_index;

  assign drain_candidate = entry_valid & ~({4{lookup}} & lookup_match);

  always @(*) begin
    drain_select = 4'b0000;
    drain_index = 2'd0;
    if (drain_candidate[0]) begin
      drain_select = 4'b0001;
      drain_index = 2'd0;
    end else if (drain_candidate[1]) begin
      drain_select = 4'b0010;
      drain_index = 2'd1;
    end else if (drain_candidate[2]) begin
      drain_select = 4'b0100;
      drain_index = 2'd2;
    end else if (drain_candidate[3]) begin
      drain_select = 4'b1000;
      drain_index = 2'd3;
    end
  end

  wire drain;
  wire drain_moving;

  assign drain_moving = ~read_request & (|drain_candidate);
  assign drain = advance ? drain_moving : (|drain_candidate);

  // LOAD SLOT
  // A write to a buffered set replaces that entry, otherwise it takes the first entry that is
  // free or drains in this cycle.
  wire [3:0] load_room;
  reg  [3:0] room_first;

  assign load_room = ~entry_valid | ({4{drain_moving}} & drain_select);

  always @(*) begin
    room_first = 4'b0000;
    if (load_room[0])
      room_first = 4'b0001;
    else if (load_room[1])
      room_first = 4'b0010;
    else if (load_room[2])
      room_first = 4'b0100;
    else if (load_room[3])
      room_first = 4'b1000;
  end

  wire [3:0] load_select_moving;
  wire [3:0] load_select;

  assign load_select_moving = {4{load_request}} & ((|load_match) ? load_match : room_first);
  assign load_select = {4{advance}} & load_select_moving;

  wire load_same;

  assign load_same = load_set == read_set;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_lookup
      assign lookup_next[index] = load_select_moving[index] ? load_same : read_match[index] & ~(drain_moving & drain_select[index]);
    end
  endgenerate

  // TAKE FLAGS
  // The choice of the op entering CD between the entries and the bank read data is registered
  // as one flag per source, so the core's CD select is an AND-OR of flops.
  reg  [3:0] entry_first;
  reg  [3:0] entry_take;
  reg        bank_take_q;

  always @(*) begin
    entry_first = 4'b0000;
    if (lookup_next[3])
      entry_first = 4'b1000;
    else if (lookup_next[2])
      entry_first = 4'b0100;
    else if (lookup_next[1])
      entry_first = 4'b0010;
    else if (lookup_next[0])
      entry_first = 4'b0001;
  end

  always @(posedge clk) begin
    if (advance) begin
      lookup_match <= lookup_next;
      entry_take <= {4{lookup_pick}} & entry_first;
      bank_take_q <= lookup_pick & ~(|lookup_next);
    end
  end

  // ENTRY STATE
  // An entry that drains in the cycle it is replaced stays valid with the new data. The next
  // state is formed for an advancing and for a stalled pipeline, and the stall picks one last.
  // The core registers its next stall from the nearly-full flag of each.
  wire [3:0] valid_moving;
  wire [3:0] valid_held;
  wire [3:0] valid_next;
  wire [2:0] count_moving;
  wire [2:0] count_held;

  assign valid_moving = (entry_valid & ~({4{drain_moving}} & drain_select)) | load_select_moving;
  assign valid_held = entry_valid & ~({4{|drain_candidate}} & drain_select);
  assign valid_next = advance ? valid_moving : valid_held;
  assign count_moving = {2'b00, valid_moving[0]} + {2'b00, valid_moving[1]} + {2'b00, valid_moving[2]} + {2'b00, valid_moving[3]};
  assign count_held = {2'b00, valid_held[0]} + {2'b00, valid_held[1]} + {2'b00, valid_held[2]} + {2'b00, valid_held[3]};
  assign nearly_full_moving = rst_n & (count_moving >= 3'd3);
  assign nearly_full_held = rst_n & (count_held >= 3'd3);

  always @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 4'b0000;
    else
      entry_valid <= valid_next;
  end

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_entry
      reg  [7:0]   set;
      reg  [127:0] data;
      wire         entry_clk;

      ccc_clock_gate u_entry_cg (
        .clk         (clk),
        .enable      (load_select[index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        set <= load_set;
        data <= load_data;
      end

      assign entry_set[8*index +: 8] = set;
      assign entry_data[128*index +: 128] = data;
    end
  endgenerate

  // LOOKUP
  // One word per bank leaves the buffer. The keep attribute stops synthesis from merging this
  // OR with the core's OR of the eight banks, which drew every entry towards the CD register.
  (* keep *)
  wire [127:0] bank_word;

  assign bank_word = (entry_data[127:0] & {128{entry_take[0]}}) |
                     (entry_data[255:128] & {128{entry_take[1]}}) |
                     (entry_data[383:256] & {128{entry_take[2]}}) |
                     (entry_data[511:384] & {128{entry_take[3]}}) |
                     (bank_rdata & {128{bank_take_q}});
  assign lookup_data = bank_word;

  // BANK PORT
  assign bank_ce = read | drain;
  assign bank_we = ~read & drain;
  assign bank_addr = read ? read_set : entry_set[8*drain_index +: 8];
  assign bank_wdata = entry_data[128*drain_index +: 128];

endmodule
