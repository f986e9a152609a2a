// Flush sequence: wait for the misses to drain, then one op per set and way.
module ccc_flush_walk (
  input        clk,
  input        rst_n,
  input        start,
  input        quiet,              // no miss outstanding and no op in flight
  input        step_taken,         // the walk op issues in this cycle
  input        finished,           // pipeline and miss request queue empty
  output       busy,
  output       draining,           // waiting for the misses and the merger window to empty
  output       step_valid,
  output [7:0] step_set,
  output [2:0] step_way
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] DRAIN = 2'd1;
  localparam [1:0] WALK = 2'd2;
  localparam [1:0] CLOSE = 2'd3;

  reg [1:0]  state;
  reg [10:0] position;

  // The way count runs fastest so that consecutive walk reads go to different banks.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      position <= 11'd0;
    end else begin
      case (state)
        IDLE: begin
          position <= 11'd0;
          if (start)
            state <= DRAIN;
        end
        DRAIN: begin
          if (quiet)
            state <= WALK;
        end
        WALK: begin
          if (step_taken) begin
            position <= position + 11'd1;
            if (position == 11'd2047)
              state <= CLOSE;
          end
        end
        default: begin
          if (finished)
            state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign draining = state == DRAIN;
  assign step_valid = state == WALK;
  assign step_set = position[10:3];
  assign step_way = position[2:0];

endmodule
