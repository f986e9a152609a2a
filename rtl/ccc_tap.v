// IEEE 1149.1 TAP controller with the scan and memory-test registers.
module ccc_tap (
  input          tck,
  input          rst_n,          // asynchronous, from the TAP reset synchronizer
  input          tms,
  input          tdi,
  output         tdo,

  output         scan_mode,
  output         mbist_start,
  input          mbist_done,     // core domain
  input  [129:0] mbist_results   // core domain, steady while mbist_done is high
);

  localparam IDCODE_VALUE = 32'h1CCC0001;

  localparam TEST_LOGIC_RESET = 4'hF;
  localparam RUN_TEST_IDLE = 4'hC;
  localparam SELECT_DR = 4'h7;
  localparam CAPTURE_DR = 4'h6;
  localparam SHIFT_DR = 4'h2;
  localparam EXIT1_DR = 4'h1;
  localparam PAUSE_DR = 4'h3;
  localparam EXIT2_DR = 4'h0;
  localparam UPDATE_DR = 4'h5;
  localparam SELECT_IR = 4'h4;
  localparam CAPTURE_IR = 4'hE;
  localparam SHIFT_IR = 4'hA;
  localparam EXIT1_IR = 4'h9;
  localparam PAUSE_IR = 4'hB;
  localparam EXIT2_IR = 4'h8;
  localparam UPDATE_IR = 4'hD;

  localparam OP_IDCODE = 4'b0001;
  localparam OP_SCAN_CONFIG = 4'b0010;
  localparam OP_MBIST_START = 4'b0011;
  localparam OP_MBIST_STATUS = 4'b0100;

  // STATE MACHINE
  reg [3:0] state;
  reg [3:0] next_state;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  reg [3:0] instruction;
  reg [3:0] instruction_shift;

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction_shift <= 4'b0001;
      instruction <= OP_IDCODE;
    end else begin
      if (state == CAPTURE_IR)
        instruction_shift <= 4'b0001;
      else if (state == SHIFT_IR)
        instruction_shift <= {tdi, instruction_shift[3:1]};

      if (state == TEST_LOGIC_RESET)
        instruction <= OP_IDCODE;
      else if (state == UPDATE_IR)
        instruction <= instruction_shift;
    end
  end

  wire select_idcode;
  wire select_scan_config;
  wire select_mbist_start;
  wire select_mbist_status;

  assign select_idcode = (instruction == OP_IDCODE);
  assign select_scan_config = (instruction == OP_SCAN_CONFIG);
  assign select_mbist_start = (instruction == OP_MBIST_START);
  assign select_mbist_status = (instruction == OP_MBIST_STATUS);

  // DONE SYNCHRONIZER
  wire done_sync;

  ccc_sync u_done_sync (
    .clk      (tck),
    .data_in  (mbist_done),
    .data_out (done_sync)
  );

  // DATA REGISTERS
  // One shift register serves every data register. Its length follows the instruction through
  // the bit that takes tdi, and tdo is always bit 0.
  reg [130:0] data_shift;
  reg         scan_level;
  reg         start_level;

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= 131'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode)
        data_shift <= {99'd0, IDCODE_VALUE};
      else if (select_scan_config)
        data_shift <= {130'd0, scan_level};
      else if (select_mbist_start)
        data_shift <= {130'd0, start_level};
      else if (select_mbist_status && done_sync)
        data_shift <= {mbist_results, done_sync};
      else
        data_shift <= 131'd0;
    end else if (state == SHIFT_DR) begin
      if (select_mbist_status)
        data_shift <= {tdi, data_shift[130:1]};
      else if (select_idcode)
        data_shift <= {99'd0, tdi, data_shift[31:1]};
      else
        data_shift <= {130'd0, tdi};
    end
  end

  // TEST CONTROLS
  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      scan_level <= 1'b0;
      start_level <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_level <= 1'b0;
      start_level <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_scan_config)
        scan_level <= data_shift[0];
      if (select_mbist_start)
        start_level <= data_shift[0];
    end
  end

  // Scan mode leaves through a named buffer for case analysis
  ccc_test_buf u_scan_mode_buf (
    .data_in  (scan_level),
    .data_out (scan_mode)
  );

  assign mbist_start = start_level;

  // TEST DATA OUT
  reg tdo_level;

  always @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      tdo_level <= 1'b0;
    else if (state == SHIFT_IR)
      tdo_level <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo_level <= data_shift[0];
    else
      tdo_level <= 1'b0;
  end

  assign tdo = tdo_level;

endmodule
