// Small synchronous FIFO with clock-gated storage.
module ccc_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4
) (
  input                          clk,
  input                          rst_n,
  input                          scan_en,
  input                          in_valid,
  input  [WIDTH-1:0]             in_data,
  output                         in_ready,
  output                         in_ready_next,    // in_ready of the next cycle
  output                         out_valid,
  output [WIDTH-1:0]             out_data,
  input                          out_ready,
  output [$clog2(DEPTH+1)-1:0]   count
);

  localparam COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam [COUNT_WIDTH-1:0] FULL = DEPTH;

  // POINTERS AND COUNT
  reg  [DEPTH-1:0]       write_onehot;
  reg  [DEPTH-1:0]       read_onehot;
  reg  [COUNT_WIDTH-1:0] count_q;
  reg                    in_ready_q;       // registered from the next count, like the core's stall
  wire [COUNT_WIDTH-1:0] count_next;
  wire                   push;
  wire                   pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign count_next = count_q + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, pop};
  assign in_ready = in_ready_q;
  assign in_ready_next = ~rst_n | (count_next != FULL);
  assign out_valid = count_q != {COUNT_WIDTH{1'b0}};
  assign count = count_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_onehot <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_onehot <= {{(DEPTH-1){1'b0}}, 1'b1};
      count_q <= {COUNT_WIDTH{1'b0}};
      in_ready_q <= 1'b1;
    end else begin
      if (push)
        write_onehot <= {write_onehot[DEPTH-2:0], write_onehot[DEPTH-1]};
      if (pop)
        read_onehot <= {read_onehot[DEPTH-2:0], read_onehot[DEPTH-1]};
      count_q <= count_next;
      in_ready_q <= in_ready_next;
    end
  end

  // STORAGE
  wire [WIDTH-1:0] entry_data [0:DEPTH-1];
  wire [DEPTH-1:0] entry_clk;

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : storage
      reg [WIDTH-1:0] data_q;

      ccc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & write_onehot[slot]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[slot])
      );

      always @(posedge entry_clk[slot])
        data_q <= in_data;

      assign entry_data[slot] = data_q;
    end
  endgenerate

  // READ SELECT
  reg     [WIDTH-1:0] read_data;
  integer             index;

  always @(*) begin
    read_data = {WIDTH{1'b0}};
    for (index = 0; index < DEPTH; index = index + 1)
      read_data = read_data | (entry_data[index] & {WIDTH{read_onehot[index]}});
  end

  assign out_data = read_data;

endmodule
