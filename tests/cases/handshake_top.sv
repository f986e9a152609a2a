`timescale 1ns/1ps
// The bench with a monitor of the ring handshake inside the block
module ccc_handshake_top;

  ccc_tb bench ();

  // A ring reset drops the node's request at once, and the core may still make the access on its
  // synchronized copy for a few edges, which the interface allows. Accesses are therefore judged
  // only from the fifth clk edge after the ring reset was last seen low.
  int ring_reset_edges = 0;
  int access_faults = 0;
  int data_faults = 0;

  always @(posedge bench.clk) begin
    if (!bench.ring_rst_n)
      ring_reset_edges = 5;
    else if (ring_reset_edges > 0)
      ring_reset_edges--;
    if (ring_reset_edges == 0 && bench.dut.u_regs.access === 1'b1 && bench.dut.u_ring.request_level !== 1'b1) begin
      access_faults++;
      if (access_faults <= 5)
        $display("HANDSHAKE FAIL core access while the node's request is low at %0t", $realtime);
    end
  end

  always @(bench.dut.u_ring.access_data)
    if (bench.dut.u_regs.request_sync === 1'b1) begin
      data_faults++;
      if (data_faults <= 5)
        $display("HANDSHAKE FAIL write data changed while the core's synchronized request is high at %0t", $realtime);
    end

  final
    $display("HANDSHAKE %0d accesses with the request low, %0d write data changes under the synchronized request",
             access_faults, data_faults);

endmodule
