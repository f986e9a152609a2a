Run r15: repair margins from the route correlation, the RTL's state encoding, long leaves and the scan enable tree
==================================================================================================================

r14 missed setup by 38.9 ps and hold by 9.7 ps, clock slew at one leaf and data slew at 62 pins,
and sign-off's ``rtl`` item could not pair its recoded state register. Before r15 we read r14's
databases against sign-off's extraction of r14, so that each change has a measured cause.

Correlation on r14
------------------

For the 1,000 worst setup endpoints (SS) and the 1,000 worst hold endpoints (FF) of r14's
sign-off timing, we timed the same pins on three databases: ``4_cts.odb`` with the placement
estimate (the tree's repair view), ``5_1_grt.odb`` with the stored global routes, and
``6_final.odb`` with sign-off's SPEF and the flow's SDC as a control. Every endpoint kept its name
through the stages. Loss is the estimated slack less sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - Loss (ps)
     - Setup, tree
     - Setup, global route
     - Setup, SPEF control
     - Hold, tree
     - Hold, global route
     - Hold, SPEF control
   * - mean, 1,000 worst
     - 7.6
     - -12.7
     - 0.8
     - 5.5
     - 5.1
     - -1.6
   * - median
     - -6.8
     - -16.4
     - 0.0
     - 3.8
     - 4.3
     - -1.3
   * - 90th percentile
     - 63.9
     - 8.1
     - 8.3
     - 12.2
     - 11.2
     - -0.3
   * - 95th percentile
     - 124.8
     - 20.2
     - 8.3
     - 15.0
     - 13.4
     - -0.1
   * - largest
     - 223.0
     - 66.9
     - 8.3
     - 63.3
     - 20.1
     - 1.1
   * - 95th percentile, 100 worst
     - 172.5
     - 48.4
     - 0.0
     - 22.3
     - 18.2
     - 0.0

The control agrees with sign-off, so the flow's SDC explains none of the loss. The placement
estimate on the final netlist has the same setup tail as the tree column (95th percentile 94 ps),
so the tree-stage loss comes from the estimate, not from the later repairs.

- The setup tail at the tree is one bus. The 89 ``up_context`` endpoints lose 131 ps (median) at
  the tree and 20 ps at global route. Their nets are routed 2 to 3.6 times their Steiner length
  through the north channels. The net driven by ``wire19888`` is 9.78 fF in the placement
  estimate, 31.84 fF at global route and 36.50 fF extracted. Without the bus the 95th percentile is
  51.5 ps at the tree and 6.4 ps at global route.
- The hold loss comes from the clock. At global route the register branch is estimated 23 ps too
  late while the SRAM branch moves 9.5 ps, and 41 of the 100 worst hold endpoints are
  ``u_bank_ram_5`` write-data pins.

On the 50 long nets (over 30 um) of the 50 worst paths, checked against all 6,778 long signal
nets, resistance fits the extraction within 0.1% once per-layer figures are fitted. The platform's
layer resistance is 55% high on M2, 16% on M3 and 13% on M4. Capacitance is 59% coupling, within
3% on M4 to M6. Per Steiner um the placement estimate needs 0.187 fF/um and 33.3 ohm/um for signal
wires (the platform gives 0.173 and 32.3), and the built tree extracts 1.18 times the M5
resistance at the median and about 1.4 times on its leaves. Re-timed with those figures, r14's tree
database leaves a setup loss of 40.1 ps at the 95th percentile without ``up_context``, and the hold
loss of the 100 worst falls from 22.3 to 10.5 ps at the 95th percentile. Fitted layer figures at
global route moved the setup median from -16.4 to -8.6 ps but widened the 95th percentile to 27.7
ps, so the platform's layer figures stay there.

Margins for r15 (repair only, SDC and sign-off limits unchanged):

.. list-table::
   :header-rows: 1

   * - Repair
     - Wire estimate
     - Setup
     - Hold
   * - after the tree
     - signal 33.3 ohm/um, 0.187 fF/um; clock 37.9 ohm/um, 0.169 fF/um, set once the tree is built
     - 40 ps
     - 10 ps
   * - global route
     - platform layer figures
     - 20 ps
     - 20 ps

Clock leaf and scan enable slew on r14
--------------------------------------

We timed every clock net below the roots at TT and the scan enable tree at SS on r14's sign-off
database and extraction. The run repeats sign-off's 26 clock pins and 62 slew pins by name.

- Every failing clock pin sits on one of five leaves behind gate copies. Their BUFx12 drivers
  switch in 16 to 34 ps, and the wire makes the slew: the worst leaf has 164.1 um of wire for a
  42.8 x 28.9 um box, 73% of it on M2 and M3. Sink count does not separate the leaves (1,061 with
  10 or more loads pass). Every leaf no longer than 38 um on its longer side stays at or under
  44.8 ps. The tree builder cut each gate copy's group by count, and 46 of the 59 leaves wider
  than 24 um are gated.
- The leaves run 87% to 92% of their wire on M2 and M3, and the tree nets above them 5%. The
  clock's M4 floor reaches the tree but not the leaves.

Worst clock slew per clock-pin master at TT on r14:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Pins
     - Worst (ps)
     - Over 60 ps
   * - SDFHx1_ASAP7_75t_L/CLK
     - 12,860
     - 175.7
     - 26
   * - DFFHQNx1_ASAP7_75t_L/CLK
     - 8
     - 59.8
     - 0
   * - DFFASRHQNx1_ASAP7_75t_L/CLK
     - 164
     - 56.4
     - 0
   * - ICGx1_ASAP7_75t_SL/CLK
     - 456
     - 50.7
     - 0
   * - DLLx1_ASAP7_75t_L/CLK
     - 21
     - 48.0
     - 0
   * - fakeram_256x128/clk
     - 9
     - 44.8
     - 0
   * - fakeram_256x64/clk
     - 4
     - 43.5
     - 0

The clock gates themselves (ICGx1 SLVT) drive one CTS buffer each and reach 14.4 ps at it.

The scan enable reaches 12,860 flop and 456 gate SE pins over eight buffer levels. Nets that drive
only buffers stay at or under 131 ps at SS. The slew is lost at the last level, where repair
buffers drive 22 to 95 SE pins over M2 and M3: ``net15783`` (BUFx10, 95 pins, 83 um of wire) and
``net15832`` (BUFx10, 65 loads over 51 x 81 um) account for 48 of the 62 pins. The other 14 are two
bits of the write-buffer load data driven from x1 cells over 92 to 149 um (11 pins) and two single
sinks 51 and 95 um from their drivers (3 pins). The flow's SDC leaves ``scan_en`` free, so repair
did see these nets. They passed its 240 ps target on the placement estimate, which does not show
the M2 and M3 wire.

Changes
-------

- Synthesis keeps the RTL's state encoding (``-nofsm``). The netlist has 67,913 cells, 836 fewer
  than r14's. ``signoff run --only rtl,equiv`` on it passes both items (13,010 of 13,030 register
  next states proved, the rest covered by its random runs), so the ``rtl`` row leaves the pending
  list. ``make lockstep`` now pairs the state registers bit for bit and passes on the new netlist
  (12 runs, 755,830 cycles, 13,035 registers, no mismatch).
- Once the tree is built, the estimate takes the fitted signal and clock wire figures, and the
  repairs take the margins above.
- Leaves longer than 30 um on either side are halved after the tree, each new part behind a copy
  of the leaf buffer on the same input net (r15: 71 copies on 742 leaves).
- The scan enable is built at stitching: the SE pins are cut by place into groups of at most 16
  within 24 um, each behind a BUFx4 at its middle, and placement's repair buffers the port out to
  them (r15: 12,939 pins behind 848 buffers).
- The flow's SDC no longer times setup from ``scan_en``, which every sign-off mode holds constant.
  In r14 those paths led the global-route repair (-103.5 ps at a gate's SE) and sized the scan
  enable for delay.
- The gate-group split and the centroid placement of new drivers are one procedure each
  (``groups.tcl``), used by the gate copies, the ``tck`` leaves, the long leaves, the chains and
  the scan enable.

First tree
----------

Placement read -92.4 ps (TNS -13.2 ns, ideal clocks) against r14's -76.3 ps (-2.70 ns). The
tree step then stopped well short of r14's -0.28 ps:

.. list-table::
   :header-rows: 1

   * - Step
     - r14
     - r15, first tree
   * - before repair
     - -304.0 ps, TNS -50.4 ns, 840 endpoints
     - -365.7 ps, TNS -142.9 ns, 1,969 endpoints within the margin
   * - first repair
     - 318 s
     - 1,209 s
   * - useful skew
     - 240 cells
     - 550 cells, -169.6 ps, TNS -5.46 ns
   * - after the tree
     - -0.28 ps, hold +10.0 ps, 2,719 hold buffers
     - -145.8 ps, TNS -3.70 ns, hold +8.5 ps, 3,454 hold buffers (2.19%)

Every endpoint under -80 ps was a window gate's enable, and the worst were the first copies
(``u_icg``) of the eight window entries, none of which had been delayed::

    u_core.u_merger.in_event[*] -> window_entry[*].u_entry_gate.u_icg/ENA          8  -143.5
    u_core.u_merger.in_event[*] -> window_entry[*].u_entry_gate.u_icg_split_2/ENA  8  -101.0
    u_core.u_merger.in_event[*] -> window_entry[*].u_entry_gate.u_icg_split_1/ENA  8   -94.2

The path runs from ``in_event`` through the count sum (a ripple of 17 MAJx2 cells) to the gate's
enable. Its data arrive as in r14 (974 against 938 ps), but the gate is clocked at 331.8 ps
against 445.6 ps in r14 read with the same wire figures, 183 ps ahead of the launching flop. The
tree builder gave this branch three balancing buffers where r14's had six. The skew stage had left
every first copy alone, because the flops behind it hold the entry's own count bits, whose paths
run back to that gate's enable and miss by 26 ps. A delay moves both ends of such a loop, so that
path does not bar the move, but the stage counted it. The split copies took the full four cells
and still ended near -70 ps.

On a copy of this tree, a skew pass that leaves such loop flops out of the launch slack delayed
the first copies too, and six passes took the tree from -143.5 to -67.7 ps (TNS -3.60 to -1.91
ns), with the loop flops' other paths (``entry_latest``, ``entry_valid``, ``out_select``) at -25
to -30 ps for the repair that follows. The skew stage now works that way and runs up to eight
passes, and the tree was built again.

Second tree
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - r15, first tree
     - r15, second tree
   * - first repair
     - 1,209 s, -169.6 ps after skew
     - 902 s
   * - useful skew
     - 550 cells, up to 4 on a pin
     - 868 cells, up to 8 on a pin; -93.9 ps, TNS -6.92 ns
   * - second repair
     - 449 s
     - 248 s
   * - after the tree
     - -145.8 ps, TNS -3.70 ns, hold +8.5 ps
     - -62.6 ps, TNS -0.56 ns, hold +0.9 ps, 4,162 hold buffers (2.62%)

Every window gate now takes the full eight cells (188 ps later), yet its enable moves only from
-164 to -73 ps, since the paths from its own count bits move with it::

    u_core.u_merger.window_entry[*].event_q[48] -> window_entry[*].u_entry_gate.u_icg/ENA   7  -55.8
    u_core.cd_payload[*] -> u_core.up_terms[*]                                             5  -40.6
    u_core.u_merger.in_event[*] -> window_entry[*].u_entry_gate.u_icg/ENA                  1  -60.7

That loop, from a count bit through the 17-cell ripple of the count sum back to its own gate's
enable, is longer than the period once the gate's subtree (about 150 ps at SS) is counted, and no
skew reaches it. r11 built the sum as a prefix adder and was taken back, because with the tree of
the time the gate's early clock still led. With skew now in the tree step, the prefix adder is the
fix aimed at the loop itself, and r16 tries it.

ECO round on a copy of r14
--------------------------

The round ran on a copy of r14's routed database with sign-off's parasitics, six threads, and two
changes aimed at DRT-1231: every new, moved or resized cell (675) was legalised with two sites of
padding on each side, and ahead of the route the wires were released of every net on the 536
cells that abut or lie within two sites of such a cell in the same row (1,285 more nets, 2,612 in
all). Before legalisation the round matched r14's exactly (44 delay cells, 81 buffers, 3 resized
cells, 137 hold buffers; +0.38 ps setup and +10.0 ps hold on the extracted parasitics).

.. list-table::
   :header-rows: 1

   * - Route step
     - Violations
     - Wall time
     - Peak memory
   * - pin access
     - n/a
     - 6 min
     - 4.2 GB
   * - iteration 0
     - 10,333
     - 54 min
     - 34.1 GB
   * - iteration 1
     - 3,011
     - 48 min
     - 35.5 GB
   * - iteration 2
     - 2,874 at 60 to 70%, then DRT-1231
     - 19 min
     - n/a

The route stopped at the same three pins and 15 nets as r14's first attempt, so neither the
padding nor the release reached the cause. The iteration-1 report points elsewhere:

- 2,523 of the 3,011 violations are metal spacing on M1 (1,009) and M2 (about 1,530) on 1,107 clock
  nets across the die, 2,584 of 2,786 entries within 0.1 um of the net's own BUFx12 or ICGx1 pin,
  and 2,526 on nets that carry the tree's double-spacing rule. They are not near the new cells,
  and in r14's attempts their count grew with each retry in the same session (M1 1,020, 2,040 and
  3,060).
- A DRC check of the unchanged routed database gave 8 markers in one 15 x 22 um box, none of this
  kind, where the ECO route had 71.
- The DRT-1231 pin that was read (``write_set_data[73]/SI``) sits between BUFx12 clock buffers in
  the rows above and below.
- 437 of the other 488 violations involve nets that the round created.

So the incremental route disturbs the tree's wires under their non-default rule, whatever the new
cells do, and a retry in the same session adds to it. The round keeps its r14 form in the flow.
The next attempts are a DRC check of the database just before the route, to see whether those
markers are there before the router runs, and each retry in a fresh session.

r16: the count sum as a prefix adder
------------------------------------

r16 is r15's flow with the merge rule's 24-bit count sum built from the project's prefix adder
(the change of r11, ``rtl/ccc_merge_rule.v``), run from synthesis in a work folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15, second tree
     - r16
   * - cells after synthesis
     - 68,749
     - 67,913
     - 68,031
   * - placed (ideal clocks)
     - -76.3 ps, TNS -2.70 ns
     - -92.4 ps, TNS -13.2 ns
     - -47.6 ps, TNS -3.47 ns
   * - before the tree's repair
     - -304.0 ps, TNS -50.4 ns
     - -365.7 ps, TNS -142.9 ns
     - -388.8 ps, TNS -81.3 ns
   * - after useful skew
     - 240 cells
     - 868 cells, -93.9 ps
     - 660 cells, -34.9 ps, TNS -2.11 ns
   * - after the tree
     - -0.28 ps, hold +10.0 ps
     - -62.6 ps, hold +0.9 ps
     - -2.89 ps (one endpoint), hold +8.39 ps
   * - hold buffers
     - 2,719 (1.75%)
     - 4,162 (2.62%)
     - 2,307 (1.48%)
   * - leaf copies, scan enable buffers
     - n/a
     - 71, 848
     - 22, 840

The window gates now need five or six delay cells and end with 4 to 20 ps of slack::

    skew: u_core.u_merger.window_entry[7].u_entry_gate.u_icg          ICGx1_ASAP7_75t_SL  5  117.9  -107.4   4.3  486.5  360.2
    skew: u_core.u_merger.window_entry[7].u_entry_gate.u_icg_split_2  ICGx1_ASAP7_75t_SL  6  139.3  -106.7  11.5  493.7  344.6

The tree figures are read with the fitted wire estimate, which r14's tree would have read 16.9 ps
worse than its own. The RTL change was taken into the design, and r16 went on to global route.

Global route of r15 and r16
---------------------------

Both global routes ended with no overflow (r16: 840,392 um, 20.9% of the resources in use).

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (margins 0 and 10 ps)
     - r15 (margins 20 and 20 ps)
     - r16 (margins 20 and 20 ps)
   * - before the repair
     - -103.5 ps (a gate's SE on scan_en), 549 endpoints
     - -77.3 ps, 300 endpoints within the margin
     - 360 endpoints within the margin
   * - after the setup repair
     - -29.8 ps
     - -60.9 ps (the window loop)
     - -29.1 ps, 93 endpoints
   * - hold repair
     - 337 buffers, 569 s with setup
     - 7,699 endpoints under the margin; stopped after 3,600 moves at -4.4 ps
     - 7,571 endpoints under the margin, 2,914 buffers, about 55 minutes
   * - after global route
     - -31.6 ps, TNS -1.03 ns, hold +10.0 ps
     - n/a (stopped)
     - -34.7 ps, TNS -0.41 ns, hold +16.5 ps

r15 was stopped in its hold repair, since r16 had replaced it. r16's setup misses at global route
are three groups::

    u_regs.byte_step[*] -> u_core.up_terms[*]                                     36  -18.5  -262.3
    u_core.g_loop_select[*].up_loop -> u_core.result_context[*]                   12  -18.5  -113.8
    window_entry[*].event_q[*] -> window_entry[*].u_entry_gate.u_icg/ENA           1  -34.7   -34.7

The hold margin of 20 ps held the repair on nearly every scan shift path (the worst, an SI pin of
a bank write-buffer flop, stayed at -12.4 ps for most of the run), and its 2,914 buffers cost 5.6 ps
of setup (-29.1 to -34.7 ps). Setup is not within 10 ps of zero, so r16 was not routed, and the
leaf and scan enable changes are not yet measured on a routed database. Next are the
configuration register ``byte_step``, which still launches late into ``up_terms``, the one window
gate whose loop is left, and a hold margin that spares the shift paths, whose loss the correlation
did not single out.

The same global route of r16 with a 10 ps hold margin (a copy, r16h) found 403 endpoints under
the margin in place of 7,571, inserted 7 hold buffers and ended at -32.6 ps (TNS -0.41 ns) and
+4.2 ps of hold in about 15 minutes. Between 10 and 20 ps of hold slack lie some 7,000 endpoints,
nearly all scan shift paths at the tree's own 10 ps margin, while the correlation put the hold
loss on the register branch's clock against the SRAM inputs (41 of the 100 worst at
``u_bank_ram_5``). A margin on those endpoints alone, rather than on all, is the next step.
