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

Why attempt 1 stopped
~~~~~~~~~~~~~~~~~~~~~

No edit took the pin's access points. The blocked flop, its master (SDFHx1, R0), its place
(136.512, 187.920 um) and its pins' shapes are the same in pass 1's database and in the area
pass's edit database, and so is the preferred access point of its D pin (M1, at 136.917,
188.037 um). The router's own pin access on the edit database, at the start of attempt 1, gave an
access point to every pin of every cell (``#stdCellPinNoAp = 0`` in both attempts' logs). The
nearest edits are a scan enable buffer made smaller 2.9 um to the left in the same row
(``scan_en_buffer_435``, BUFx4 to BUFx2, the driver of the flop's SE net), two buffers made
smaller two rows below and three hold buffers taken out one to three rows away; none of them
abuts the flop.

The pin's shapes reach across a boundary of the router's work squares. The detailed router
works in squares of 7 global-route cells (7 x 0.57 um), and the squares shift from one
iteration to the next. flow/worker_lines.py reads a pin's shapes, its preferred access point and
the boundaries, for each of the seven shifts, that leave shapes of the pin on one side and its
access point on the other:

.. code-block:: text

   u_core.u_merger.window_entry\[7\].event_q\[87\]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L, R0)
     shape M2 136796 188028 136948 188046
     shape M1 136908 188026 136926 188084
     shape V1 136908 188028 136926 188046
     preferred access point 136917 188037
     shift -5: boundary at x = 136800; x < 136800: 4 dbu of shape, no access point

The D pin's M2 shape starts 4 nm to the left of the line x = 136.800 um, where the squares of shift
-5 (a shift of 2 cells modulo 7) meet, and its access point lies 117 nm to the right of it. The
square to the left therefore holds 4 nm of the pin and no access point. Attempt 1 stopped in
iteration 2, whose squares fall on that line. The same reading on release 1.1's final database
finds the same geometry at both of its stops (ECO pass 2 after its area pass, both in iteration
0, whose squares are not shifted):

.. code-block:: text

   u_core.u_table.g_entry\[3\].held\[11\]$_DFF_P_/SE: shift 0: boundary at x = 191520;
     x > 191520: 26 dbu of shape, no access point
   u_core.u_table.g_entry\[1\].held\[17\]$_DFF_P_/D: shift 0: boundary at x = 191520;
     x < 191520: 22 dbu of shape, no access point

The iteration's shift was not printed by the router. It is read from where the lines fall
(240 cells for r21, 336 for release 1.1), and the router's source is not on this machine, so
the rule by which a square takes in a pin was not read. What the three stops share is a kept
net, routed before the pass, whose pin crosses the line of the stopping iteration by 4 to 26 nm
with its access point on the other side.

A check before the route cannot pick these pins out. The geometry is common: the same test
(a shape of a pin beyond any square line of any shift, with the access point on the other side)
holds on 57,727 nets of the edit database (a count by flow/worker_lines.py's rule over every pin,
run outside the flow), and a neighbouring flop of release 1.1's stops, read as a control
(``g_entry\[1\].held\[16\]``/D, 14 nm beyond a line of shift -2), meets it too. The stop likely
needs in addition that the router works on that net in the square that holds only the sliver,
which depends on the nets and markers around it in that iteration, and those are not known before
the route. That part is inferred from when the stops came (iteration 0 twice, iteration 2 once),
not read in the router.
A check with the router's ``pin_access`` before the route would pass this database, since the
route's own pin access found an access point for every pin. No such check was put into the pass.
The pass keeps what it has: an attempt that stops with DRT-1231 names the nets of the blocked cell,
and the next attempt starts from the saved edit database with their wires taken out too.

Attempt 2 and the route's end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Attempt 2 was started again from what it starts from, the saved edit database and the five nets
that attempt 1 released (``eco_release.txt``), and not by ``make -C flow area``, which would have
run attempt 1 again. It ran in r21's folder from a clean clone at c621e36, with the area rule's own
commands for attempt 2 and what follows (as ``make -n`` gives them there), from 03:03:45 to
05:02:23 UTC. The router's check of the saved database found the same 658 markers as attempt 1's.
Pin access took 2 min 42 s; the iterations left 33,208, 3,189, 1,802, 75, 10, 10 and 0
violations (28.0, 40.6, 25.9, 11.9 and 1.5 minutes for the first five), 1 h 51 min in all at a
peak of 40.7 GB, with no antenna violation. Attempt 1 had left 33,198 and 3,192 in its first two
iterations; attempt 2 went through iteration 2, where attempt 1 had stopped, without a stop.

The routed area pass, in the ECO view of its own extraction (``6_report`` 4 min 37 s):

================================ ==================== ====================
View                             before the route     routed
================================ ==================== ====================
setup WNS (ps)                   +19.47               -11.23 (2 endpoints)
setup TNS (ns)                   0                    -0.016
hold WNS (ps)                    +2.05                +2.06
data, tree and clock slew pins   0                    0
port registers over 53.3 ps      0 (worst 51.31)      1 (53.59)
================================ ==================== ====================

The two setup misses are bits 39 and 119 of ``u_core.up_context`` (-11.23 and -5.18 ps); the
next endpoint reads +3.62 ps. The register over the port-skew limit is the collar register
``u_bank_ram_6.collar_expect`` (+53.59 ps; ``u_pend_ram.collar_expect`` reads +53.0 ps).

Where the routes took hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -C flow hold-arrivals`` (flow/hold_arrivals.tcl) reads the eight worst hold endpoints of a
routed variant at FF in the ECO view of its own extraction, with the launch clock arrival at the
start register's clock pin, the data arrival and the capture clock arrival at the end register's
clock pin, and reads the same endpoints in an earlier variant. For ECO pass 1's route (``eco``
against the routed base, whose figures are pass 1's view before its route for endpoints that the
pass did not buffer), times in ps:

=============================================== ================ ================ ================ ================
Endpoint (FF)                                   slack            launch           data             capture
=============================================== ================ ================ ================ ================
``u_pending.free_map[100]``/SI                  +10.28 to +2.05  238.96 to 240.07 270.00 to 271.11 271.13 to 280.51
``u_pending.tail_free_slot[6]``/SI              +11.44 to +3.21  238.60 to 239.71 269.86 to 270.97 269.96 to 279.34
``u_pending.tail_free_slot[4]``/SI              +11.76 to +3.74  237.28 to 237.66 270.64 to 271.01 270.57 to 279.00
``u_table.write_slot[6]``/SI                    +12.37 to +4.15  238.57 to 239.68 271.57 to 272.68 270.71 to 280.08
``u_pending.offer_kept[0]``/SI                  +13.95 to +5.33  237.16 to 236.80 269.00 to 268.60 270.40 to 278.61
=============================================== ================ ================ ================ ================

The capture clock moved: it came 8.2 to 9.4 ps later at all five, while launch and data moved by
about 1 ps. All five are scan shift paths captured behind leaves 221, 223 and 224 of
``clknet_5_20_0_clk_regs``, and the last stage of their capture clock (that net's wire and the leaf
buffer) went from 27.86 to 37.20 ps at leaf 223. Pass 1 gave that net a clock slew copy
(``eco_clock_copy_2``, one pin) and its route drew the net again under its rule: its
capacitance fell from 16.5 to 11.4 fF, while the leaf nets' own stayed within 0.1 fF. For the area
pass's route the same endpoints stayed within 0.2 ps (+2.06 ps worst); the bank 4 entry endpoints
(``g_entry[0].data[69]`` and ``[79]``) lost 2.0 to 2.4 ps there, from data arriving 1.3 ps
earlier and the capture clock 1.0 ps later.

The area pass's timing pass 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass 2 read the routed area pass and gave both collar registers a copy of their tree buffer
(``clkbuf_5_16_0_clk_regs``, 23.6 ps earlier at its output), which took hold to -70.17 ps in its
view; put 10 slew repeaters on nets within 25 ps of the data slew limit; made 150 Vt swaps
(setup +25.04 ps); and repaired hold to the flow's margin with 36 buffers (+10.00 ps). Legalising
the 48 new and moved cells needed the wider filler window (DPL-0036), and 95 nets (4 of them
clock nets) were released with the rule nets.

The hold margin of the area pass's timing passes was first set to 18 ps, the flow's 10 ps and
the 7.95 ps that pass 1's route took, so that the pass would cover that loss. Pass 2's view then
found 5,258 endpoints under 18 ps and put in 5,182 hold buffers (about 380 um2 at BUFx2's 0.073
um2, enough to take utilization from about 55.8% to about 56.6%, over the band's 56%), against 36 at 10 ps. That
pass was stopped before its route, and the margin went back to 10 ps (flow/area.mk,
``AREA_HOLD_MARGIN``). The hold loss is a clock arrival that a pass's own tree edits move, not a
spread over all endpoints, so a margin on every endpoint is the wrong tool for it. The area pass's
edits and route ran at c621e36 and its timing passes at 01d3f59; the area inputs of the two
commits differ only in that variable, which the timing passes alone read, at the same value.

Pass 2's route ran from 05:34 to 06:42 UTC at the first attempt (with all 1,254 rule nets and the
95 pass nets released; 1,006 markers before the route). The detailed route took 1 h 3 min at a
peak of 39.9 GB; its iterations left 5,329, 490, 204, 21, 1 and 0 violations. Its database, in
the ECO view of its own extraction (pass 3's reading):

================================ ==================== ====================
View                             before the route     routed
================================ ==================== ====================
setup WNS (ps)                   +25.04               +3.90
hold WNS (ps)                    +10.00               -0.56
data, tree and clock slew pins   0                    0
port registers over 53.3 ps      0                    0 (worst 42.14)
================================ ==================== ====================

The route took 10.56 ps of hold, more than pass 1's. The same reading (``hold-arrivals``, the
routed pass 2 against ECO pass 1's database, both before the area pass), in ps:

=============================================== ================ ================ ================
Endpoint (FF)                                   slack            data             capture
=============================================== ================ ================ ================
``u_bank_ram_6.check_expect``/SI                +26.66 to -0.56  342.30 to 329.91 302.01 to 316.93
``u_regs.u_req_sync.first_stage``/D             +23.85 to -0.41  311.86 to 300.68 270.28 to 283.36
``u_pending.push_word_q[22]``/SI                +24.34 to +0.45  308.27 to 295.03 270.65 to 281.31
``u_core.tr_payload[4]``/SI                     +12.39 to +1.04  272.16 to 273.68 271.03 to 284.09
``u_table.write_held[9]``/SI                    +15.70 to +1.85  299.19 to 298.39 270.62 to 283.68
=============================================== ================ ================ ================

Both arrivals moved. The data of the first three came 11 to 13 ps earlier: the area pass took out
hold buffers where its view left the margin, as it is built to do. Their capture clock came 11 to
15 ps later, and so did that of every endpoint in the table. All are captured behind leaves of
``clknet_5_16_0_clk_regs`` and ``clknet_5_17_0_clk_regs``, whose common parent
``clknet_3_4_0_clk_regs`` drives the two port copies that pass 2 put in (``eco_port_copy_1`` and
``_2``, placed at the collar registers). Routed, that parent net holds 24.7 fF against 11.0 fF in
ECO pass 1's database, while the two nets below it changed by under 2.1 fF. Pass 1's clock slew
copy (``eco_clock_copy_2``) also hangs on the parent (``clknet_3_5_0_clk_regs``) of the net whose
leaves lost hold in its route. A tree buffer's copy thus costs hold on its whole sibling subtree
once routed, because the view before the route estimates the copy's input wire on the parent net.
The flow was not changed for it: a view that routes or estimates those parent nets before the
hold repair would be the fix, and none was tried.

Timing pass 3 read the routed pass 2, made 13 Vt swaps (setup +3.90 to +25.13 ps), put 28 hold
buffers on 27 endpoints (hold -0.56 to +10.06 ps) and 1 slew repeater, and released 58 nets, none
of them clock nets, with the rule nets. AREA_TIMING_PASSES is 2, so pass 3 is the area pass's
last, and the GDS follows its route with no view after it.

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

Pass 3's route started at 06:52:55 UTC (from the saved edit database, by the area rule's commands
for pass 3 as ``make -n`` gives them) and was in iteration 0 when the machine that held r21's
build folder was replaced, at about 07:45 UTC. The folder was lost with it: no database of r21
is left, and the figures above are those that the runs printed and that this record took down
while they ran. The layout picture of ECO pass 1's database is kept in the repository.

What was not run on r21: pass 3's route and any view after it, the GDS of the area variant,
``check-final`` on an area database, ``make signoff`` (the hand-off views, the whole sign-off run,
the own checks but ``check-final``), ``make probe-checks`` and ``signoff run --release``. r21 has
no final database.
