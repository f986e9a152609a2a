// Core registers, counters and the core side of the ring handshake.
module ccc_regs (
  input         clk,
  input         rst_n,
  input         scan_en,

  // HANDSHAKE FROM THE RING NODE
  input         request,        // ring domain
  input  [11:0] address,        // ring domain, held while request is high
  input         write,
  input  [31:0] write_data,
  output        acknowledge,
  output [31:0] read_data,      // held from the access until the next access

  // CONSTANTS
  output [19:0] cfg_rate_max,
  output [19:0] cfg_rate_min,
  output [19:0] cfg_rate_ai,
  output [9:0]  cfg_alpha_init,
  output [3:0]  cfg_alpha_shift,
  output [3:0]  cfg_byte_step,    // min(BYTE_SHIFT, 9)

  // ERROR INJECTION
  output        inject_enable,
  output        inject_double,
  output [1:0]  inject_macro,
  output [7:0]  inject_set,
  output [5:0]  inject_bit,

  // CONTROL AND STATUS
  output        flush_start,
  input         flush_busy,
  input         init_done,
  input         sync_done,
  input         port_block,
  input  [8:0]  pend_free,
  input  [5:0]  miss_used,

  // COUNTER STROBES
  input         count_event,
  input         count_merged,
  input         count_hit,
  input         count_fetch,
  input         count_fill,
  input         count_writeback,
  input         count_replay,
  input         count_double,
  input         count_dropped,
  input         count_update
);

  localparam BLOCK_ID = 32'h0CCC0001;

  // REQUEST SYNCHRONIZER
  wire request_sync;

  ccc_sync u_req_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // ACCESS
  // An access is made once per request, on the first edge out of reset that sees the
  // synchronized request high. The acknowledge has no reset and falls only with the
  // synchronized request, so a core reset after the access neither drops the acknowledge
  // early nor lets the core make the access again on a request that the node has withdrawn.
  // A power-up reset clears it through the ring reset, which holds the request low.
  reg ack_level;

  wire access;
  wire access_write;

  assign access = request_sync && !ack_level && rst_n;
  assign access_write = access && write;

  always @(posedge clk) begin
    if (!request_sync)
      ack_level <= 1'b0;
    else if (access)
      ack_level <= 1'b1;
  end

  // ADDRESS DECODE
  wire       word_address;
  wire [9:0] word;

  assign word_address = (address[1:0] == 2'd0);
  assign word = address[11:2];

  wire select_control;
  wire select_rate_max;
  wire select_rate_min;
  wire select_rate_ai;
  wire select_alpha_init;
  wire select_alpha_shift;
  wire select_byte_shift;
  wire select_inject;

  assign select_control = word_address && (word == 10'h001);
  assign select_rate_max = word_address && (word == 10'h004);
  assign select_rate_min = word_address && (word == 10'h005);
  assign select_rate_ai = word_address && (word == 10'h006);
  assign select_alpha_init = word_address && (word == 10'h007);
  assign select_alpha_shift = word_address && (word == 10'h008);
  assign select_byte_shift = word_address && (word == 10'h009);
  assign select_inject = word_address && (word == 10'h00A);

  // CONSTANT REGISTERS
  wire config_write;
  wire config_clk;

  assign config_write = access_write && (select_rate_max || select_rate_min || select_rate_ai || select_alpha_init || select_alpha_shift || select_byte_shift || select_inject);

  // Gated open during reset so the defaults load
  ccc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  reg [19:0] rate_max;
  reg [19:0] rate_min;
  reg [19:0] rate_ai;
  reg [9:0]  alpha_init;
  reg [3:0]  alpha_shift;
  reg [3:0]  byte_shift;
  reg [3:0]  byte_step;
  reg        injection;
  reg        injection_double;
  reg [1:0]  injection_macro;
  reg [7:0]  injection_set;
  reg [5:0]  injection_bit;

  always @(posedge config_clk) begin
    if (!rst_n) begin
      rate_max <= 20'd400000;
      rate_min <= 20'd100;
      rate_ai <= 20'd40;
      alpha_init <= 10'd1023;
      alpha_shift <= 4'd4;
      byte_shift <= 4'd5;
      injection <= 1'b0;
      injection_double <= 1'b0;
      injection_macro <= 2'd0;
      injection_set <= 8'd0;
      injection_bit <= 6'd0;
    end else begin
      if (access_write && select_rate_max)
        rate_max <= write_data[19:0];
      if (access_write && select_rate_min)
        rate_min <= write_data[19:0];
      if (access_write && select_rate_ai)
        rate_ai <= write_data[19:0];
      if (access_write && select_alpha_init)
        alpha_init <= write_data[9:0];
      if (access_write && select_alpha_shift)
        alpha_shift <= write_data[3:0];
      if (access_write && select_byte_shift)
        byte_shift <= write_data[3:0];
      if (access_write && select_inject) begin
        injection <= write_data[31];
        injection_double <= write_data[30];
        injection_macro <= write_data[25:24];
        injection_set <= write_data[23:16];
        injection_bit <= write_data[5:0];
      end
    end
  end

  // The clamped byte step feeds the event-only terms of the update stage (the multiply into
  // up_terms), the longest path that starts at a constant. It is loaded by enable on the ungated
  // clock, so it launches with the flops of the update stage and not one gate and two buffer
  // stages behind them on the constants' gated branch (r16 at global route: launch 25 ps after
  // the capture at up_terms, -18.5 ps). It loads on the same edges as the gated constants.
  always @(posedge clk) begin
    if (!rst_n)
      byte_step <= 4'd5;
    else if (access_write && select_byte_shift)
      byte_step <= (write_data[3:0] > 4'd9) ? 4'd9 : write_data[3:0];
  end

  assign cfg_rate_max = rate_max;
  assign cfg_rate_min = rate_min;
  assign cfg_rate_ai = rate_ai;
  assign cfg_alpha_init = alpha_init;
  assign cfg_alpha_shift = alpha_shift;
  assign cfg_byte_step = byte_step;
  assign inject_enable = injection;
  assign inject_double = injection_double;
  assign inject_macro = injection_macro;
  assign inject_set = injection_set;
  assign inject_bit = injection_bit;

  // CONTROL
  reg flush_pulse;
  reg clear_pulse;

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_pulse <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      flush_pulse <= access_write && select_control && write_data[0] && !flush_busy;
      clear_pulse <= access_write && select_control && write_data[1];
    end
  end

  assign flush_start = flush_pulse;

  // COUNTERS
  // Strobes are registered first, so the clock gate enables come straight from flops. The hit,
  // merge, replay and double counts come registered from the core and skip this register.
  reg  [9:0] strobe_q;
  wire [9:0] strobe;

  always @(posedge clk) begin
    if (!rst_n)
      strobe_q <= 10'd0;
    else
      strobe_q <= {count_update, count_dropped, 2'b00, count_writeback,
                   count_fill, count_fetch, 2'b00, count_event};
  end

  assign strobe = strobe_q | {2'b00, count_double, count_replay, 3'b000, count_hit, count_merged, 1'b0};

  wire [319:0] counts;

  genvar index;

  generate
    for (index = 0; index < 10; index = index + 1) begin : g_counter
      wire counter_clk;
      reg [31:0] value;

      ccc_clock_gate u_gate (
        .clk         (clk),
        .enable      (strobe[index] || clear_pulse || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always @(posedge counter_clk) begin
        if (!rst_n || clear_pulse)
          value <= 32'd0;
        else
          value <= value + 32'd1;
      end

      assign counts[32*index +: 32] = value;
    end
  endgenerate

  // READ MUX
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (word_address) begin
      case (word)
        10'h000: read_value = BLOCK_ID;
        10'h001: read_value = {31'd0, flush_pulse || flush_busy};
        10'h002: read_value = {28'd0, port_block, flush_busy, sync_done, init_done};
        10'h003: read_value = {10'd0, miss_used, 7'd0, pend_free};
        10'h004: read_value = {12'd0, rate_max};
        10'h005: read_value = {12'd0, rate_min};
        10'h006: read_value = {12'd0, rate_ai};
        10'h007: read_value = {22'd0, alpha_init};
        10'h008: read_value = {28'd0, alpha_shift};
        10'h009: read_value = {28'd0, byte_shift};
        10'h00A: read_value = {injection, injection_double, 4'd0, injection_macro, injection_set, 10'd0, injection_bit};
        10'h010: read_value = counts[31:0];
        10'h011: read_value = counts[63:32];
        10'h012: read_value = counts[95:64];
        10'h013: read_value = counts[127:96];
        10'h014: read_value = counts[159:128];
        10'h015: read_value = counts[191:160];
        10'h016: read_value = counts[223:192];
        10'h017: read_value = counts[255:224];
        10'h018: read_value = counts[287:256];
        10'h019: read_value = counts[319:288];
        default: read_value = 32'd0;
      endcase
    end
  end

  // Loaded only by an access and held without reset, so the read data stays steady from the
  // access until the next one, through a core reset, while the ring node takes it.
  wire read_clk;
  reg [31:0] read_hold;

  ccc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_hold <= read_value;
  end

  assign acknowledge = ack_level;
  assign read_data = read_hold;

endmodule
