r07 and r08: the TC stage and the update loop fixed in the RTL
==============================================================

Both runs are the flow from synthesis on 8 threads. r07 took the RTL with the TC-stage work and the
flush fix (commit cda2f32) through the clock tree and global routing. r08 added the update-loop
work and the clamped byte step (RTL of commit 83ce0a6, flow and constraints of f470170) and met
the placement target.

.. image:: images/r08_place.png
   :width: 600

Changes in the RTL
------------------

- The miss table and the pending block register the late allocate, push and hold requests and
  apply them a cycle later. Every output reads the entries through the registered write, so both
  modules answer as before; the pending block registers both next free-slot offers and lets the
  registered take pick one.
- The TC decisions are registered without the ECC error. A registered copy of the error cancels
  them in the next cycle, in the table, the pending block, the replay queue, the CR stage and the
  counts, so the syndrome no longer feeds the decision cones.
- The victim is chosen in the second fill op's TC from the registered corrected set.
- The CNP rate cut is built from five radix-4 Booth rows on the current rate (three carry-save
  levels, five before), and the cut meets one 2:1 select before the result register.
- The core register file keeps min(BYTE_SHIFT, 9) in a flop of its own.

The bench passes all twelve runs with every figure unchanged. The retimed miss table is proved
equal to the old one without bound at 2 entries, and at 8 with narrowed flows and events; the
pending block to a depth of 24 (its unbounded proof was not decided in 50 minutes); the replay
queue without bound. The Booth tree matched ``current x (2048 - alpha) + 0x7ff`` in a model
over every alpha and 3,003 values of the rate, but the SAT proof of the new loop against the old
one did not finish in 15 minutes, so it stands on the bench and that model only.

Placement (func, slow corner, ideal clocks)
-------------------------------------------

=================== ========= ========= ============ ===============================================
Run                 WNS (ps)  TNS (ns)  Synthesis    Worst groups
=================== ========= ========= ============ ===============================================
r06 (fd50e7b)       -152.3    -19.1     69,508       free_slot_q, miss-table gate enables
r07 (cda2f32)       -110.1    -9.4      69,596       result_context -110.1, up_terms -103.7
r08 (83ce0a6)       -41.5     -0.36     70,435       take_q -41.5, write_hold -29.6,
                                                     cr_line_tag -29.6, write_push -29.4
=================== ========= ========= ============ ===============================================

In r07 every TC-stage group had left the list, and the update loop and its pre-terms led. The same
TC work placed at -66.3 ps on 4 threads before the flush fix was merged, with the loop at the
head there too, so a small change moved the loop's cone by over 40 ps through synthesis alone.
r08 measured 53.3% utilization, 6.1% SLVT cells, 16 chains of 783 and 784 flops, and passed every
CI and floorplan check; the early sign-off run passed every item that it judges.

The remaining groups in r08 are the registered write requests of the pending block and the miss
table, where the TC outcome now ends, and the CR line tag.

r07 after the tree and global routing
-------------------------------------

========================================= =========================================================
Stage                                     Result
========================================= =========================================================
clock tree, 85 gates and 370 copies       gated spread 85.9 ps, ungated 51.2 ps, SRAM clock pins
                                          36 ps ahead of the 450 ps mean
after the tree                            setup -324.3 ps (r06: -641.5)
after setup and hold repair               setup -122.4 ps; hold -12.1 ps with 8,069 hold buffers
                                          (5.04% of cell area)
global route                              no overflow, 847,413 um; setup -137.5 ps, hold +8.7 ps;
                                          no antenna violation
========================================= =========================================================

r07 was not routed in detail: its placed slack was already known to be beyond the target, and r08
replaced it. What r07 shows is that the tree now costs the gate enables far less than in r06, with
the enable repair after the gate split in place.

r08 after the tree and global routing
-------------------------------------

r08 went on through the clock tree and global routing on the same 8 threads while the records
were written:

========================================= =========================================================
Stage                                     Result
========================================= =========================================================
clock tree                                gated spread 113.3 ps, SRAM clock pins 409 ps against
                                          the 453 ps mean of the gated flops
after the tree                            setup -297.6 ps
after setup and hold repair               setup -20.3 ps, TNS -0.43 ns; hold -12.5 ps with 7,974
                                          hold buffers (5.05% of cell area)
global route                              no overflow, 861,474 um, no antenna violation; setup
                                          -272.6 ps, TNS -29.2 ns, hold +9.3 ps after its repair
========================================= =========================================================

The loss at global route is not the core logic. Read again with placement estimates, the routed
guides' database gives -97.1 ps, and every group below -40 ps is a memory-test collar's
fail-address or fail register in the east banks (``u_bank_ram_5`` to ``u_bank_ram_7`` and
``u_pend_ram``)::

    -97.1   8  u_bank_ram_7.result_addr[*]
    -92.7   8  u_bank_ram_6.result_addr[*]
    -68.4   8  u_pend_ram.result_addr[*]
    -50.8   8  u_bank_ram_5.result_addr[*]
    -23.2  40  u_core.up_terms[*]

The path starts at ``u_bank_ram_1.check_expect``: flat synthesis merged the equal expected-data
registers of all thirteen collars into the one in bank 1, in the west, which then drives the
compares of every collar across the die through a 280 ps buffer. The fix is one expected-data
register per collar that synthesis keeps, placed with its macro. It was found after the last
change of this session and is not made; r08 was not routed in detail.
