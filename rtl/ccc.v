// Frigate-CCC congestion context cache, top level.
module ccc #(
  parameter MISS_ENTRIES = 8
) (
  input          clk,
  input          rst_n,

  input          event_valid,
  input  [97:0]  event_data,
  output         event_ready,
  output         rate_valid,
  output [65:0]  rate_data,
  input          rate_ready,
  output         miss_valid,
  output [161:0] miss_data,
  input          miss_ready,
  input          fill_valid,
  input  [153:0] fill_data,
  output         fill_ready,

  input          ring_clk,
  input          ring_rst_n,
  input  [33:0]  ring_in,
  output [33:0]  ring_out,

  input          tck,
  input          tms,
  input          tdi,
  input          trst_n,
  output         tdo,

  input          scan_en,
  input  [15:0]  scan_in,      // stitched by the flow
  output [15:0]  scan_out
);

  // CLOCKS AND RESETS
  wire scan_mode;
  wire ring_clock;
  wire core_rst_n;
  wire ring_domain_rst_n;
  wire tap_rst_n;

  ccc_clock_mux u_ring_clk_mux (
    .func_clk    (ring_clk),
    .test_clk    (clk),
    .test_select (scan_mode),
    .clk_out     (ring_clock)
  );

  ccc_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  ccc_reset_sync u_ring_rst_sync (
    .clk       (ring_clock),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_domain_rst_n)
  );

  ccc_reset_sync u_tap_rst_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .rst_out_n (tap_rst_n)
  );

  // CORE
  wire [3:0]    tag_ce;
  wire [3:0]    tag_we;
  wire [31:0]   tag_addr;
  wire [255:0]  tag_wdata;
  wire [255:0]  tag_rdata;
  wire [7:0]    bank_ce;
  wire [7:0]    bank_we;
  wire [63:0]   bank_addr;
  wire [1023:0] bank_wdata;
  wire [1023:0] bank_rdata;
  wire          pend_ce;
  wire          pend_we;
  wire [7:0]    pend_addr;
  wire [127:0]  pend_wdata;
  wire [127:0]  pend_rdata;

  wire [19:0]   cfg_rate_max;
  wire [19:0]   cfg_rate_min;
  wire [19:0]   cfg_rate_ai;
  wire [9:0]    cfg_alpha_init;
  wire [3:0]    cfg_alpha_shift;
  wire [3:0]    cfg_byte_step;
  wire          inject_enable;
  wire          inject_double;
  wire [1:0]    inject_macro;
  wire [7:0]    inject_set;
  wire [5:0]    inject_bit;
  wire          flush_start;
  wire          flush_busy;
  wire          init_done;
  wire          sync_done;
  wire [8:0]    pend_free;
  wire [5:0]    miss_used;
  wire          port_block;

  wire          count_event;
  wire          count_merged;
  wire          count_hit;
  wire          count_fetch;
  wire          count_fill;
  wire          count_writeback;
  wire          count_replay;
  wire          count_double;
  wire          count_dropped;
  wire          count_update;

  // Handshake outputs fall with the asynchronous reset assert, before the first clock edge
  // of the reset, so no transfer is accepted while the core is in reset
  wire core_event_ready;
  wire core_rate_valid;
  wire core_miss_valid;
  wire core_fill_ready;

  assign event_ready = core_event_ready & core_rst_n;
  assign rate_valid = core_rate_valid & core_rst_n;
  assign miss_valid = core_miss_valid & core_rst_n;
  assign fill_ready = core_fill_ready & core_rst_n;

  ccc_core #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .event_valid     (event_valid),
    .event_data      (event_data),
    .event_ready     (core_event_ready),
    .rate_valid      (core_rate_valid),
    .rate_data       (rate_data),
    .rate_ready      (rate_ready),
    .miss_valid      (core_miss_valid),
    .miss_data       (miss_data),
    .miss_ready      (miss_ready),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_ready      (core_fill_ready),
    .port_block      (port_block),
    .tag_ce          (tag_ce),
    .tag_we          (tag_we),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_rdata       (tag_rdata),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .pend_ce         (pend_ce),
    .pend_we         (pend_we),
    .pend_addr       (pend_addr),
    .pend_wdata      (pend_wdata),
    .pend_rdata      (pend_rdata),
    .cfg_rate_max    (cfg_rate_max),
    .cfg_rate_min    (cfg_rate_min),
    .cfg_rate_ai     (cfg_rate_ai),
    .cfg_alpha_init  (cfg_alpha_init),
    .cfg_alpha_shift (cfg_alpha_shift),
    .cfg_byte_step  (cfg_byte_step),
    .inject_enable   (inject_enable),
    .inject_double   (inject_double),
    .inject_macro    (inject_macro),
    .inject_set      (inject_set),
    .inject_bit      (inject_bit),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy),
    .init_done       (init_done),
    .sync_done       (sync_done),
    .pend_free       (pend_free),
    .miss_used       (miss_used),
    .count_event     (count_event),
    .count_merged    (count_merged),
    .count_hit       (count_hit),
    .count_fetch     (count_fetch),
    .count_fill      (count_fill),
    .count_writeback (count_writeback),
    .count_replay    (count_replay),
    .count_double    (count_double),
    .count_dropped   (count_dropped),
    .count_update    (count_update)
  );

  // REGISTER RING
  wire        ring_request;
  wire [11:0] ring_address;
  wire        ring_write;
  wire [31:0] ring_write_data;
  wire        ring_acknowledge;
  wire [31:0] ring_read_data;

  ccc_ring_node u_ring (
    .clk         (ring_clock),
    .rst_n       (ring_domain_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .request     (ring_request),
    .address     (ring_address),
    .write       (ring_write),
    .write_data  (ring_write_data),
    .acknowledge (ring_acknowledge),
    .read_data   (ring_read_data)
  );

  ccc_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (ring_request),
    .address         (ring_address),
    .write           (ring_write),
    .write_data      (ring_write_data),
    .acknowledge     (ring_acknowledge),
    .read_data       (ring_read_data),
    .cfg_rate_max    (cfg_rate_max),
    .cfg_rate_min    (cfg_rate_min),
    .cfg_rate_ai     (cfg_rate_ai),
    .cfg_alpha_init  (cfg_alpha_init),
    .cfg_alpha_shift (cfg_alpha_shift),
    .cfg_byte_step  (cfg_byte_step),
    .inject_enable   (inject_enable),
    .inject_double   (inject_double),
    .inject_macro    (inject_macro),
    .inject_set      (inject_set),
    .inject_bit      (inject_bit),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy),
    .init_done       (init_done),
    .sync_done       (sync_done),
    .port_block      (port_block),
    .pend_free       (pend_free),
    .miss_used       (miss_used),
    .count_event     (count_event),
    .count_merged    (count_merged),
    .count_hit       (count_hit),
    .count_fetch     (count_fetch),
    .count_fill      (count_fill),
    .count_writeback (count_writeback),
    .count_replay    (count_replay),
    .count_double    (count_double),
    .count_dropped   (count_dropped),
    .count_update    (count_update)
  );

  // TAP
  wire         mbist_start;
  wire         mbist_done;
  wire [129:0] mbist_results;

  ccc_tap u_tap (
    .tck           (tck),
    .rst_n         (tap_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_mode     (scan_mode),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_results (mbist_results)
  );

  // MEMORY TEST
  wire        bist_mode;
  wire        test_ce;
  wire        test_we;
  wire [7:0]  test_addr;
  wire        test_data;
  wire        test_compare;
  wire        test_expect;
  wire        test_finish;
  wire        test_clear;
  wire [12:0] macro_done;
  wire [12:0] macro_fail;
  wire [103:0] macro_fail_addr;

  ccc_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start_level  (mbist_start),
    .bist_mode    (bist_mode),
    .test_ce      (test_ce),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_data    (test_data),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_finish  (test_finish),
    .test_clear   (test_clear),
    .macro_done   (macro_done),
    .done         (mbist_done),
    .port_block   (port_block)
  );

  genvar macro;

  generate
    for (macro = 0; macro < 13; macro = macro + 1) begin : g_results
      assign mbist_results[10*macro +: 10] = {macro_fail_addr[8*macro +: 8], macro_fail[macro], macro_done[macro]};
    end
  endgenerate

  // TAG MACROS
  ccc_sram_256x64 u_tag_ram_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (tag_ce[0]),
    .we             (tag_we[0]),
    .addr           (tag_addr[7:0]),
    .wdata          (tag_wdata[63:0]),
    .rdata          (tag_rdata[63:0]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[0]),
    .test_fail      (macro_fail[0]),
    .test_fail_addr (macro_fail_addr[7:0])
  );

  ccc_sram_256x64 u_tag_ram_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (tag_ce[1]),
    .we             (tag_we[1]),
    .addr           (tag_addr[15:8]),
    .wdata          (tag_wdata[127:64]),
    .rdata          (tag_rdata[127:64]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[1]),
    .test_fail      (macro_fail[1]),
    .test_fail_addr (macro_fail_addr[15:8])
  );

  ccc_sram_256x64 u_tag_ram_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (tag_ce[2]),
    .we             (tag_we[2]),
    .addr           (tag_addr[23:16]),
    .wdata          (tag_wdata[191:128]),
    .rdata          (tag_rdata[191:128]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[2]),
    .test_fail      (macro_fail[2]),
    .test_fail_addr (macro_fail_addr[23:16])
  );

  ccc_sram_256x64 u_tag_ram_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (tag_ce[3]),
    .we             (tag_we[3]),
    .addr           (tag_addr[31:24]),
    .wdata          (tag_wdata[255:192]),
    .rdata          (tag_rdata[255:192]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[3]),
    .test_fail      (macro_fail[3]),
    .test_fail_addr (macro_fail_addr[31:24])
  );

  // CONTEXT BANKS
  ccc_sram_256x128 u_bank_ram_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (bank_ce[0]),
    .we             (bank_we[0]),
    .addr           (bank_addr[7:0]),
    .wdata          (bank_wdata[127:0]),
    .rdata          (bank_rdata[127:0]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[4]),
    .test_fail      (macro_fail[4]),
    .test_fail_addr (macro_fail_addr[39:32])
  );

  ccc_sram_256x128 u_bank_ram_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (bank_ce[1]),
    .we             (bank_we[1]),
    .addr           (bank_addr[15:8]),
    .wdata          (bank_wdata[255:128]),
    .rdata          (bank_rdata[255:128]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[5]),
    .test_fail      (macro_fail[5]),
    .test_fail_addr (macro_fail_addr[47:40])
  );

  ccc_sram_256x128 u_bank_ram_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (bank_ce[2]),
    .we             (bank_we[2]),
    .addr           (bank_addr[23:16]),
    .wdata          (bank_wdata[383:256]),
    .rdata          (bank_rdata[383:256]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[6]),
    .test_fail      (macro_fail[6]),
    .test_fail_addr (macro_fail_addr[55:48])
  );

  ccc_sram_256x128 u_bank_ram_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (bank_ce[3]),
    .we             (bank_we[3]),
    .addr           (bank_addr[31:24]),
    .wdata          (bank_wdata[511:384]),
    .rdata          (bank_rdata[511:384]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[7]),
    .test_fail      (macro_fail[7]),
    .test_fail_addr (macro_fail_addr[63:56])
  );

  ccc_sram_256x128 u_bank_ram_4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (bank_ce[4]),
    .we             (bank_we[4]),
    .addr           (bank_addr[39:32]),
    .wdata          (bank_wdata[639:512]),
    .rdata          (bank_rdata[639:512]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[8]),
    .test_fail      (macro_fail[8]),
    .test_fail_addr (macro_fail_addr[71:64])
  );

  ccc_sram_256x128 u_bank_ram_5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (bank_ce[5]),
    .we             (bank_we[5]),
    .addr           (bank_addr[47:40]),
    .wdata          (bank_wdata[767:640]),
    .rdata          (bank_rdata[767:640]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[9]),
    .test_fail      (macro_fail[9]),
    .test_fail_addr (macro_fail_addr[79:72])
  );

  ccc_sram_256x128 u_bank_ram_6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (bank_ce[6]),
    .we             (bank_we[6]),
    .addr           (bank_addr[55:48]),
    .wdata          (bank_wdata[895:768]),
    .rdata          (bank_rdata[895:768]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[10]),
    .test_fail      (macro_fail[10]),
    .test_fail_addr (macro_fail_addr[87:80])
  );

  ccc_sram_256x128 u_bank_ram_7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (bank_ce[7]),
    .we             (bank_we[7]),
    .addr           (bank_addr[63:56]),
    .wdata          (bank_wdata[1023:896]),
    .rdata          (bank_rdata[1023:896]),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[11]),
    .test_fail      (macro_fail[11]),
    .test_fail_addr (macro_fail_addr[95:88])
  );

  // PENDING MACRO
  ccc_sram_256x128 u_pend_ram (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ce             (pend_ce),
    .we             (pend_we),
    .addr           (pend_addr),
    .wdata          (pend_wdata),
    .rdata          (pend_rdata),
    .bist_mode      (bist_mode),
    .test_ce        (test_ce),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_data      (test_data),
    .test_compare   (test_compare),
    .test_expect    (test_expect),
    .test_finish    (test_finish),
    .test_clear     (test_clear),
    .test_done      (macro_done[12]),
    .test_fail      (macro_fail[12]),
    .test_fail_addr (macro_fail_addr[103:96])
  );

  // SCAN
  // Chains are stitched after placement, which replaces this tie
  assign scan_out = 16'd0;

endmodule
