// Register ring node with a four-phase handshake to the core registers.
module ccc_ring_node (
  input         clk,            // ring_clk, or clk in scan mode
  input         rst_n,
  input  [33:0] ring_in,
  output [33:0] ring_out,

  // HANDSHAKE TO THE CORE DOMAIN
  output        request,
  output [11:0] address,        // held from before request rises until acknowledge falls
  output        write,
  output [31:0] write_data,
  input         acknowledge,    // core domain
  input  [31:0] read_data       // core domain, held from the access until the next access
);

  localparam NODE_ID = 8'h2C;

  localparam KIND_IDLE = 2'd0;
  localparam KIND_REQUEST = 2'd1;
  localparam KIND_DATA = 2'd2;
  localparam KIND_RESPONSE = 2'd3;

  localparam STATE_IDLE = 3'd0;
  localparam STATE_TAKE_DATA = 3'd1;
  localparam STATE_HOLD = 3'd2;
  localparam STATE_REQUEST = 3'd3;
  localparam STATE_RELEASE = 3'd4;
  localparam STATE_RESPOND = 3'd5;
  localparam STATE_RESPOND_DATA = 3'd6;

  // INPUT STAGE
  reg [33:0] beat_in;

  always @(posedge clk) begin
    if (!rst_n)
      beat_in <= {KIND_IDLE, 32'd0};
    else
      beat_in <= ring_in;
  end

  wire [1:0] beat_kind;
  wire       beat_for_node;
  wire       next_beat_idle;

  assign beat_kind = beat_in[33:32];
  assign beat_for_node = (beat_kind == KIND_REQUEST) && (beat_in[31:24] == NODE_ID);
  assign next_beat_idle = (ring_in[33:32] == KIND_IDLE);

  // ACKNOWLEDGE SYNCHRONIZER
  wire acknowledge_sync;

  ccc_sync u_ack_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ACCESS STATE
  reg [2:0]  state;
  reg        request_level;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request_level <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (beat_for_node)
            state <= STATE_TAKE_DATA;
        end
        STATE_TAKE_DATA: begin
          if (beat_kind == KIND_DATA)
            state <= STATE_HOLD;
          else
            state <= STATE_IDLE;
        end
        STATE_HOLD: begin
          // Wait for the acknowledge of an access cut off by a ring reset to fall
          if (!acknowledge_sync) begin
            request_level <= 1'b1;
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (acknowledge_sync) begin
            request_level <= 1'b0;
            state <= STATE_RELEASE;
          end
        end
        STATE_RELEASE: begin
          if (!acknowledge_sync)
            state <= STATE_RESPOND;
        end
        STATE_RESPOND: begin
          if ((beat_kind == KIND_IDLE) && next_beat_idle)
            state <= STATE_RESPOND_DATA;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ACCESS REGISTERS
  // Left without reset, so a ring reset in mid-access never changes what the core sees
  // while its synchronized request may still be high. The read word replaces the write data
  // only once the acknowledge has fallen, which the core lets happen only after its
  // synchronized request is low, so the data never changes while the core may sample it.
  reg [11:0] access_address;
  reg        access_write;
  reg [31:0] access_data;

  always @(posedge clk) begin
    if (state == STATE_IDLE && beat_for_node) begin
      access_address <= beat_in[11:0];
      access_write <= beat_in[23];
    end
    if (state == STATE_TAKE_DATA)
      access_data <= beat_in[31:0];
    else if (state == STATE_RELEASE && !acknowledge_sync)
      access_data <= read_data;
  end

  // OUTPUT STAGE
  reg [33:0] beat_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_out <= {KIND_IDLE, 32'd0};
    end else begin
      case (state)
        STATE_IDLE: begin
          if (beat_for_node)
            beat_out <= {KIND_IDLE, 32'd0};
          else
            beat_out <= beat_in;
        end
        STATE_TAKE_DATA: begin
          if (beat_kind == KIND_DATA)
            beat_out <= {KIND_IDLE, 32'd0};
          else
            beat_out <= beat_in;
        end
        STATE_RESPOND: begin
          if ((beat_kind == KIND_IDLE) && next_beat_idle)
            beat_out <= {KIND_RESPONSE, NODE_ID, access_write, 11'd0, access_address};
          else
            beat_out <= beat_in;
        end
        STATE_RESPOND_DATA: begin
          beat_out <= {KIND_DATA, access_write ? 32'd0 : access_data};
        end
        default: begin
          beat_out <= beat_in;
        end
      endcase
    end
  end

  assign ring_out = beat_out;
  assign request = request_level;
  assign address = access_address;
  assign write = access_write;
  assign write_data = access_data;

endmodule
