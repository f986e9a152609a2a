// Fill port register, miss-entry match and the fill waiting for issue.
module ccc_fill_intake #(
  parameter ENTRY_BITS = 4
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,

  input                   fill_valid,
  input  [153:0]          fill_data,
  output                  fill_ready,

  input                   port_block,
  input                   queue_room,       // the miss request queue can take a writeback
  input  [19:0]           cfg_rate_max,
  input  [9:0]            cfg_alpha_init,
  input  [7:0]            sync_tag,         // carried by this reset's SYNC request

  // match against the miss entries
  output [23:0]           match_flow,
  input                   match_found,
  input  [ENTRY_BITS-1:0] match_index,

  // fill waiting for issue
  output                  ready_valid,
  output [ENTRY_BITS-1:0] ready_index,
  output [23:0]           ready_flow,
  output [127:0]          ready_context,
  input                   ready_taken,      // its second op issues in this cycle

  output                  sync_done,
  output                  dropped
);

  localparam [1:0] STATUS_DATA = 2'd0;
  localparam [1:0] STATUS_NEW = 2'd1;
  localparam [1:0] STATUS_SYNC = 2'd2;

  // PORT REGISTER
  reg         port_ready;
  reg         port_valid;
  reg [153:0] port_data;
  wire        accept;

  assign accept = fill_valid & port_ready;

  always @(posedge clk) begin
    if (accept)
      port_data <= fill_data;
  end

  // MATCH
  wire [1:0]  status;
  wire        installable;
  wire        sync_answer;
  wire        leave;
  wire        advance;
  reg         answered;
  reg         wait_valid;

  assign status = port_data[153:152];
  assign match_flow = port_data[151:128];
  assign installable = answered & (status == STATUS_DATA || status == STATUS_NEW) & match_found;
  assign sync_answer = ~answered & (status == STATUS_SYNC) & (match_flow == {16'd0, sync_tag});
  assign advance = port_valid & installable & (~wait_valid | ready_taken);
  assign leave = port_valid & (~installable | advance);

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      answered <= 1'b0;
    end else begin
      port_valid <= (port_valid & ~leave) | accept;
      port_ready <= ~port_block & ~((port_valid & ~leave) | accept) & (queue_room | ~answered);
      if (port_valid && sync_answer)
        answered <= 1'b1;
    end
  end

  assign dropped = port_valid & ~installable & ~sync_answer;
  assign sync_done = answered;

  // WAITING FILL
  reg [ENTRY_BITS-1:0] wait_index;
  reg [23:0]           wait_flow;
  reg [127:0]          wait_context;
  wire [127:0]         new_context;
  wire                 wait_clk;

  assign new_context = {1'b0, 1'b1, cfg_rate_max, cfg_rate_max, cfg_alpha_init, 76'd0};

  always @(posedge clk) begin
    if (!rst_n)
      wait_valid <= 1'b0;
    else
      wait_valid <= (wait_valid & ~ready_taken) | advance;
  end

  ccc_clock_gate u_wait_cg (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  // The context is installed clean, so the dirty bit is cleared here.
  always @(posedge wait_clk) begin
    wait_index <= match_index;
    wait_flow <= match_flow;
    wait_context <= (status == STATUS_NEW) ? new_context : {1'b0, port_data[126:0]};
  end

  assign fill_ready = port_ready;
  assign ready_valid = wait_valid;
  assign ready_index = wait_index;
  assign ready_flow = wait_flow;
  assign ready_context = wait_context;

endmodule
