module ccc_stall_check #(
  parameter SLICES = 1
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input [SLICES-1:0] advance_slice,
  input              out_valid,
  input              out_write,
  input              out_fetch,
  input              out_writeback,
  input              tc_valid,
  input [2:0]        tc_way,
  input [7:0]        tc_way_onehot,
  input [2:0]        tc_kind,
  input [2:0]        lookup_way,
  input [2:0]        fill_victim_way,
  input              cr_valid,
  input              cr_read,
  input              cr_victim,
  input [2:0]        cr_way,
  input [7:0]        cr_bank,
  input              cd_valid,
  input [2:0]        cd_way,
  input [7:0]        cd_bank,
  input              entered_read_q
);

  // FUNCTIONAL MODE FROM A RESET
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*) begin
    assume (!scan_en);
    if (first)
      assume (!rst_n);
  end

  // STALL FROM THE FLOPS
  // The stall table of the specification, read from the flags that the core used to combine:
  // the rate port's skid register, the request FIFO's ready flag and each write buffer's count.
  wire [7:0] nearly_full;
  wire       rate_stall;
  wire       queue_stall;
  wire       bank_stall;
  wire       stall;

  genvar bank;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_count
      wire [3:0] valid;

      assign valid = g_bank[bank].u_buffer.entry_valid;
      assign nearly_full[bank] = valid[0] + valid[1] + valid[2] + valid[3] >= 3;
    end
  endgenerate

  assign rate_stall = out_valid & out_write & u_rate_port.skid_valid;
  assign queue_stall = out_valid & (out_fetch | out_writeback) & ~u_miss_port.u_queue.in_ready_q;
  assign bank_stall = cr_read & ~cr_victim & (|(cr_bank & nearly_full));
  assign stall = rate_stall | queue_stall | bank_stall;

  // EVERY SLICE
  // Each slice's enable is its registered copy of the stall, less the bank stall of an op that
  // has just entered CR, which is applied after the copies.
  always @(*)
    if (!first)
      every_slice: assert (advance_slice == ~{SLICES{stall}});

  // WAY OF THE ENTERED OP
  // The late bank stall takes the way of an op that moved into CR from cr_bank. It must be the
  // way that the op had in TC: the fill's victim for a pending op, its own way for a flush op and
  // the lookup's way for an event.
  reg [7:0] entered_way;

  always @(posedge clk)
    entered_way <= (tc_kind == 3'd1) ? 8'd1 << fill_victim_way :
                   (tc_kind == 3'd4) ? tc_way_onehot :
                   8'd1 << lookup_way;

  always @(*)
    if (!first && entered_read_q)
      entered_bank: assert (cr_bank == entered_way);

  // ONE-HOT WAYS
  // The next stall reads the one-hot copies of the stage ways. They are loaded with their ways,
  // so they agree while the stage holds an op; the induction needs that stated.
  always @(*)
    if (!first) begin
      if (tc_valid)
        assert (tc_way_onehot == 8'd1 << tc_way);
      if (cr_valid)
        assert (cr_bank == 8'd1 << cr_way);
      if (cd_valid)
        assert (cd_bank == 8'd1 << cd_way);
    end

endmodule

bind ccc_core ccc_stall_check #(.SLICES(STALL_SLICES)) u_stall_check (.*);
