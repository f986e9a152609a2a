r03: TC decisions split over three stages, 140 ps short
=======================================================

Four placed runs (``make -C flow place report-place`` in a work folder of their own) followed the
RTL changes that r02 called for, with ``MISS_ENTRIES`` at 8 and the r02 outline. The last of them
ran on the RTL of commit 98610d4.

======== ================================================ ========== ========== ========= ========
Run      RTL                                              WNS (ps)   TNS (ns)   Endpoints Cells
======== ================================================ ========== ========== ========= ========
r02      16 entries, all TC outcomes in one cycle         -376.3     -684.7     3,139     73,695
r03a     CAMs in TR, replay push registered, free map     -175.2     -58.3      1,173     68,194
         update and merge count split
r03b     + merge check in TR, stall from flops,           -155.5     -23.5      545       68,683
         write-buffer match in CR, counts registered
r03c     + a second multiplier in the update pre-stage    -195.0     -80.8      1,397     71,490
         and a duplicated loop select (both taken out)
r03d     as r03b with the victim choice one-hot           -140.5     -15.4      529       69,508
======== ================================================ ========== ========== ========= ========

The synthesis of the original 8-entry RTL gave 68,476 cells; its placement stopped in global
placement with ``[ERROR RSZ-3006] Failed to insert buffer before loads for net u_tap.scan_level``,
whose load is the do-not-touch buffer ``u_tap.u_scan_mode_buf.u_buf``. Runs r03a to r03d placed
without it. The cause was not found, so the error stays listed as a risk of the flow.

The worst groups of r03d::

    -140.5 ps      8 endpoints  u_core.u_pending.free_slot_q[*]
    -129.2 ps      8 endpoints  u_core.u_table.g_entry[*].u_held_cg.u_icg
    -128.8 ps      1 endpoints  u_core.u_pending.output_bypass
    -125.3 ps      8 endpoints  u_core.u_table.g_entry[*].valid
    -120.7 ps      1 endpoints  u_core.follows_q
    -119.8 ps      8 endpoints  u_core.u_table.g_entry[*].draining

Diagnosis
---------

What is left is the TC outcome itself: tag read data at about 240 ps, the SEC-DED syndrome,
which synthesis built as a six- to seven-deep XNOR chain arriving at about 700 ps, then about
400 ps of decision logic into the miss table's valid and clock-gate enables and the pending
block's slot offer. Synthesis does not know that the macro outputs arrive late, so it puts them deep
in the decision cones. The update loop (``result_context`` from ``up_loop``) was about -103 ps in
r03b and the victim choice -148 ps; neither was read again in r03d.

Next fix: register the table and pending writes at the end of TC and apply them a cycle later,
with the next op's CAM, the held word, the tail and the drain's count forwarded from the pending
write, and the pending block offering a second free slot.

The floorplan check of r03d failed utilization at 51.7%, since the outline was still sized for the
16-entry netlist; r04 reruns placement on an outline recomputed from this netlist.
