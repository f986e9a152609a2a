Run r21: port registers balanced in the tree stage
==================================================

r20's routed base had 30 event port registers (``u_core.u_merger.in_event``) 52.8 to 54.9 ps ahead
of the mean flop arrival, against sign-off's limit of 5% of the period (53.3 ps), and its ECO round
found no later leaf within reach for any of them (runs/r20.rst). They were that early at the end
of the tree stage already: two of the four copies of the merger's input clock gate, and only
those, clocked their flops at -54.3 to -55.6 ps on r20's ``4_cts.odb``.

The tree is built with BUFx12 in LVT only, but r20's ``4_cts.odb`` holds nine in SLVT, six of them
on the branch to one of those copies (``clkbuf_0_clk``, ``delaybuf_111_clk``, ``clkbuf_1_0_0_clk``,
``delaybuf_110_clk``, ``clkbuf_2_1_0_clk``, ``clkbuf_3_3_0_clk`` and ``clkbuf_4_7__f_clk`` lie on
its capture path). The stage's repairs made that change. r21's first tree, with the step below
placed right after useful skew, found no port register early beyond 43.3 ps at that point and put
no cell; its figures then followed r20's (the same 3,080 hold buffers), so the registers became
early in the stage's second setup repair or after it. That tree was not kept: a second start of
the stage in the same folder stopped its last write.

The tree stage now measures the port registers after its last setup repair, as the ECO view does
(``::clock_arrival::measure`` at the slow corner, placement estimate), and clocks every register
more than the limit less ``CCC_PORT_MARGIN`` (10 ps) early one delay cell later, on the gate copy
above it when every flop behind that copy is early too, else on its own clock pin, for up to three
passes (flow/ports.tcl). The budgets are then read again and hold is repaired as before. Late
registers are only counted, since a delay cannot move them earlier. On r20's ``4_cts.odb`` the step
put two cells on the two gate copies and left no register early beyond 43.3 ps.

r21 runs in /var/cache/ccc-build/r21 from a clean clone. The folder was seeded with a copy of
r20's results, but the platform's rules found them older than the new checkout and built every
stage again: synthesis, floorplan and placement from 6a70e09, whose stage inputs are 1cb56bb's
(placement HPWL 538,066.1 um after detailed placement, as r20), and the tree from 4bb37cc.

The tree and global route
-------------------------

The port register step put two delay cells, both on the gate copies ``in_clk_split_2`` and
``in_clk_split_3``, and ended with no port register early beyond 43.3 ps; it counted 15 late
beyond 43.3 ps, the worst +63.9 ps (a collar register, which in r20 read +64.6 ps at this point and
+48.4 ps routed, after the ECO round's move). Everything else in the stage followed r20: 570 gate
copies, 85 useful-skew cells, then 2,997 hold buffers (1.88% of cell area; r20 3,080) and
+2.6 ps setup, +9.6 ps hold at the end of the stage.

The port register offsets at the global-route estimate (``ccc_eco_port_offsets`` on
``5_1_grt.odb``, global-routing parasitics):

=================================== ============== ==============
Global route                        r20            r21
=================================== ============== ==============
event port registers (ps)           -57.5 to +3.4  -28.1 to +3.1
port registers beyond 53.3 ps       42             3 (late)
worst late (ps)                     +56.3          +56.1
setup WNS after repair (ps)         -9.44          -9.45
setup WNS after the stage (ps)      -9.44          -10.57
setup TNS (ns)                      -0.083         -0.093
hold after the stage (ps)           +9.97          +5.44
hold endpoints left                 0              0
overflow                            0              0
wire (um)                           867,937        865,199
=================================== ============== ==============

The three late registers are collar registers (``u_bank_ram_5.collar_expect`` and the like),
which the ECO round's move reaches (r20's pass 1 moved the worst of them). The stage's repair
ended at -9.45 ps, as r20's, but the incremental route after it left -10.57 ps, 0.47 ps worse
than r17's -10.1 ps. By the condition set for the detailed route (setup no worse than r17's at
global route, no hold endpoint left, no overflow), r21 does not yet go on. The worst path runs
from ``u_regs.byte_step[1]`` into ``u_core.up_terms[2]``, r20's worst endpoint at global route too
(-9.44 ps there), whose registers the useful-skew step delays; the port step touches neither end,
and the eight worst endpoints are all ``up_terms`` bits (-6.3 to -10.57 ps). r21 stopped here at 19:39 UTC; synthesis to placement took 19 minutes,
the tree 22 minutes and global route 24 minutes (with r20's ECO route beside it).

The 1.1 ps came with the hold repair at the end of the stage, not with the setup repair. The two
runs' logs of ``5_1_grt``:

=========================================== ============== ==============
Global route stage                          r20            r21
=========================================== ============== ==============
setup repair, last WNS (ps)                 -9.440         -9.449
hold endpoints found                        187            241
hold buffers inserted                       204            280
legalisation after them, max move (um)      2.4            8.1
legalisation, total move (um)               142.1          176.7
setup WNS after the incremental route (ps)  -9.44          -10.57
hold WNS after it (ps)                      +9.97          +5.44
=========================================== ============== ==============

In r21 the hold repair started from -71.9 ps on the scan input of a write buffer entry, and the
legalisation of its buffers moved cells up to 8.1 um; the incremental route then drew the moved
cells' nets again, which cost 4.6 ps of hold and 1.1 ps of setup. The worst endpoint is the same
before and after (``up_terms[2]``), and its path holds no hold buffer: 36 stages, every cell but
the two flops and two repair buffers in SLVT. Timed on ``5_1_grt.odb`` with placement estimates everywhere, it reads +21.0 ps, against
-10.6 ps with the global routes. The database before the incremental route was not kept, so which
of the path's nets moved was not read.

The ECO route sized to its pass
-------------------------------

r20's second ECO pass made 10 Vt swaps and changed no net, yet its route drew all 1,254 nets under
the tree's non-default rule again and was stopped after an hour. Two changes were read for the
ECO stage's own files (flow/eco.tcl, flow/eco_route.tcl); no file that a base stage reads changed.

A pass whose edits are swaps in place only (a master of the same outline and pin shapes at the
same location, as ASAP7's L, R and SL cells of one function and drive are) changes no net. Such a
pass now skips the legalisation and is written without a route: its database keeps every wire,
and the final stage extracts it as before. The pass's test for one layout compares outline and
pin shapes. Read over the platform's three libraries, all 424 pairs of L, R and SL masters of one
function and drive pass it, and their obstructions on routing and cut layers are equal too; they
differ only in the threshold implant layers, which the router does not read. A pass that changes nets still releases them and every
rule net.

Why every rule net, and not only those near the edits, was read on a small test vehicle: the
block's merger (``ccc_merger`` with its rule and adder) through the platform's stock flow at
1,200 ps with the block's tree settings, 11,012 instances with fillers and 25 nets under the rule
(the same kind of set as the block's: the nets below each root buffer, each gate's output and the
roots). Its base route ended clean. A second detailed route on that database with nothing edited
and every wire kept left the same 132 markers after iterations 0, 1 and 2, and never repaired them:

=================== ======================================================================
Markers (132)       Where
=================== ======================================================================
M1 metal spacing 75 every one at a rule net's own pin: 96 at a BUFx12 input, 28 at a BUFx12
M2 metal spacing 57 output, 8 at an ICG's GCLK; 86 of them also name VDD or VSS
=================== ======================================================================

23 of the 25 rule nets are named, and 130 markers lie within 20 nm of a kept V1 via. A typical
one is the 18 nm gap between the VSS rail and the via's landing metal, which is the default
spacing where the rule asks for 36 nm. The router's check before the route reported none of them.
With each rule net's shapes at its own pin cells cut (683 of 1,088 shapes), the router drew those
pin connections again under the rule and no spacing or supply marker was left; the cut itself left
133 minimum-area stubs, since the Tcl interface gives no way to copy a wire's patches, so that
variant is not a clean route. We read this as the router holding a rule net's kept pin access to
the double spacing, which its own pin access is not held to. The router's source is not on this
machine, so the reading is not confirmed.

The markers come with every kept rule net, whatever was edited, so choosing the nets near an edit
does not remove them, and every rule net is still released in a pass that changes nets. A cut of
the kept wires at the pins only, which would keep the trunks, needs a cut that keeps the patches
and a clean route on the block; neither was done. The route of a pass that changes nets therefore
still takes about an hour on the block.

The same reading found a fault in the ECO route's marker count: the nets of a marker were read as a
Tcl list, which dropped the backslashes of bracketed names (``clknet_0_window_entry\[0\]...``), so
such clock nets were not found and counted as signal or supply. On the test vehicle's report the
old count gave 45 of the 132 markers as clock and the new one 132. The class counts in the records
of r16 and r17 may understate the clock class for the same reason. A named net that is not in the
block is now counted as unknown.

Detailed route
--------------

r21 went on from its ``5_1_grt.odb`` in the same build folder, from a clean clone of 2c2279a,
whose stage inputs are 4bb37cc's (only the route and fill stages ran; every signature of the
earlier stages matched). The detailed route took 1 h 56 min on 14 threads at a peak of 39.4 GB and
ended with 0 violations (r20: 1 h 47 min, 39.3 GB). Its iterations left 31,586, 4,543, 3,095 and
70 violations, then 0 in the stubborn-tile iteration.

The ECO view of the routed base (pass 1's input, the final stage's extraction):

================================ ============== ==============
Routed base, ECO view            r20            r21
================================ ============== ==============
setup WNS (ps)                   -38.41         -34.20
setup TNS (ns)                   -0.375         -0.310
hold WNS (ps)                    -3.14          -2.62
data pins over 0.3 ns            17             14
tree pins over 0.3 ns            0              0
clock pins over 60 ps            1              1
port registers over 53.3 ps      31 (54.90)     0 (52.53)
================================ ============== ==============

The port register step of the tree stage held: no port register is beyond the limit on the routed
base, where r20 had 31 that no ECO move could reach.

The ECO round
-------------

The round ran from d1b1d82 (the ECO route above) in the same folder. Pass 1 read the routed base
(-34.20 ps setup, -2.62 ps hold) and edited:

================================================ ========
Pass 1 edit                                      Cells
================================================ ========
Vt swaps in place                                159
hold buffers                                     123
slew repeaters                                   11
clock slew buffers (copies of a tree buffer)     2
port register moved to another leaf              1
================================================ ========

The moved register is the collar register ``u_bank_ram_5.collar_expect`` (+52.5 ps, moved to a
leaf 39.0 ps earlier). Its view before the route read +25.05 ps setup and +10.00 ps hold. The
legalisation needed the wider filler window once (DPL-0036 at ``hold19455``), and 274 nets were
released with the 1,254 rule nets. The router's check of the saved database found 1,030 markers
before it routed, all on signal and clock wires on M2 to M6 (r16 found 1,005 of the same kinds).
The route took 1 h 5 min on 14 threads at a peak of 39.2 GB; its iterations left 5,877, 622, 337,
19, 1 and 0 markers, with no antenna violation. Pass 1's database, from its own extraction:

================================ ============== ==============
ECO pass 1, routed               r20            r21
================================ ============== ==============
setup WNS (ps)                   -2.55          +23.23
hold WNS (ps)                    +1.07          +2.05
data, tree and clock slew pins   0              0
port registers over 53.3 ps      30             0 (worst 51.31 ps)
route                            1 h 4 min      1 h 5 min
================================ ============== ==============

The view passes, so pass 2 made no edits and the round ended 7 minutes after the route
(extraction 4.5 minutes, pass 2's view under 2 minutes). ``make -C flow check-final`` on pass 1's database, with r21's ``4_cts.odb`` as the
tree reference, passed every verdict but utilization (56.3%, 11,942 um2 of cells; band 52 to 56):
``clock_rules`` 1,254 of 1,254 tree nets keep their rule, SLVT 9.3% of cells, hold buffers 2.14%
of cell area (3,400), chains 16 of 805 and 806 flops. The swap-only route was therefore not used
in this round.

The area pass
-------------

The area pass (flow/area.tcl, unchanged since r18c) read pass 1's database at 11,941.92 um2 of
standard cells. It took out 595 hold buffers whose endpoints keep the hold margin without them
(43.40 um2; 11 further removals were undone) and gave 3,575 cells a smaller size inside the setup,
hold and slew margins (170.47 um2, 3,143 of them buffers), which left 11,728.05 um2 and a view of
+19.47 ps setup and +2.05 ps hold before the route. The route released 6,013 nets with the
1,254 rule nets.

The router's check before the route found 658 markers on the saved database. Attempt 1 then ran
iteration 0 (24 min, 33,198 violations) and iteration 1 (36 min, 3,192, at a peak of 40.0 GB), and
stopped in iteration 2 with DRT-1231 at ``u_core.u_merger.window_entry\[7\].event_q\[87\]$_DFFE_PN_/D``
(no pin access point) about 1 h 5 min after it began. The ECO route released the five nets of the
blocked cell (among them a gate copy of the merger's window entry 7, a scan enable leaf and
three data nets) and started attempt 2 from the saved edit database, as it is built to do;
release 1.1's area pass met the same stop in its timing pass. Attempt 2 could not end before this
session had to land, so it was stopped at 01:55 UTC, nine minutes in, and the machine was given to
a sign-off timing run on pass 1's database instead (below). The area pass starts again from its
edits in the next run of ``make -C flow area``; its attempt 1 logs are kept beside the build folder.

Sign-off timing of ECO pass 1's database
----------------------------------------

With the area pass stopped, ``signoff run signoff/ccc.toml -D variant=eco --only timing -j 8``
timed pass 1's database (the ``eco`` variant, its own extraction) in all four modes at the three
corners, from 01:55 to 02:13 UTC: SIGNOFF PARTIAL, with corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions passing (8 of 8 checks run). No layout, deck, function
or project check was run on r21, so r21 is not signed off.

================================= ============================== ================
Figure (sign-off timing)          r21, ECO pass 1                margin goal
================================= ============================== ================
setup, SS (func, capture, mbist)  +23.2 ps                       at least +10 ps
hold, FF                          +2.1 ps (SS +7.1, TT +10.4)    at least +5 ps
worst data slew, SS               0.274 ns at ``_113690_/A``     at most 0.28 ns
clock slew                        42.0 ps (limit 60)
port skew                         51.3 ps (limit 53.3)
timed endpoints                   114,274
================================= ============================== ================

The flow's view of the same database read +23.23 ps and +2.05 ps, so the view and sign-off agree
to 0.03 ps here. Sign-off's sdc check passed (40 of 40) and slack is positive in every
mode at every corner, so sign-off has now timed a routed database built with the flow SDC's setup
uncertainty on the SRAM clock pins. Hold at FF misses the +5 ps goal by 2.9 ps; the pass's hold repair worked to the flow's
hold margin on the view before its route, and the route took the rest.

.. image:: images/r21_eco_routing.png
   :width: 70%

The routed layout of ECO pass 1's database (``eco/6_final.gds``, drawn by flow/render.py).

What was not run on r21: the area pass's route to its end and its timing passes, ``make signoff``
(the hand-off views, the whole sign-off run, the own checks but ``check-final``), ``make
probe-checks`` and ``signoff run --release``.
