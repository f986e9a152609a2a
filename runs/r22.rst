Run r22: r21 built again from an empty folder
=============================================

r21's build folder was lost with the machine that held it (runs/r21.rst), so no database of
r21 is left. r22 builds the same design again, stage by stage, in a new folder
(/var/cache/ccc-build/r22) from a clean clone. Synthesis, floorplan, placement, the tree and the
platform's global-route stage ran at 01d3f59, whose stage inputs are r21's, on the same thread
counts (8 for the stages, 14 for the detailed route).

Every figure of those stages that r21's record gives came out the same:

=========================================== ============== ==============
Stage figure                                r21            r22
=========================================== ============== ==============
cells after synthesis                       70,541         70,541
port register delay cells (tree stage)      2              2
port registers late beyond 43.3 ps          15 (+63.9)     15 (+63.9)
hold buffers after the tree                 2,997          2,997 (218.5 um2, 1.88%)
global route: hold endpoints found          241            241
global route: hold buffers inserted         280            280
global route: setup WNS after the stage     -10.57 ps      -10.57 ps
global route: hold WNS after the stage      +5.44 ps       +5.44 ps
global route: setup TNS                     -0.093 ns      -0.093 ns
=========================================== ============== ==============

The stages took 24 minutes to placement, 27 minutes 40 seconds for the tree (peak 2.3 GB) and 22 minutes 23 seconds for the
global route (peak 3.1 GB), from 07:50 to 09:05 UTC.

Area recovery at global route, tried and taken out
--------------------------------------------------

r21's area pass on the routed database needed a route of its own (1 h 51 min in its second
attempt, after an hour lost to DRT-1231 in the first) and two ECO passes after it. The same edits
on the global routes, before the detailed route, would have needed none. That step was written
(the area pass's edits moved to flow/area_recover.tcl, which area.tcl now sources, and a step that
read the platform's global-route database, made the edits with the margins raised by r21's loss
from global route to routed base, 44 ps setup and 18 ps hold, routed the touched nets again in the
global router and wrote 5_1_grt.odb) and run once on r22's global route (commit a821c40):

=========================================== ======================
Area recovery at global route (a821c40)     r22
=========================================== ======================
view read (setup, hold)                     -10.57 ps, -1.93 ps
hold buffers taken out                      107 (7.80 um2; 5 removals undone)
cells made smaller                          3,048
standard cells                              11,927.30 to 11,762.49 um2
view after the edits (setup, hold)          -14.65 ps, -16.14 ps
after the touched nets' global route        -246.76 ps setup, 100 or more data pins over 300 ps
=========================================== ======================

Each edit was kept only where the view read the margins held at the cell's outputs, yet the
view after the edits was 4 ps worse in setup and 14 ps worse in hold, and the new global routes
took setup to -246.76 ps. The edits were timed with the resized cells' nets estimated again by the
timer, not on their global routes: the view could not see what a smaller driver does on a long
route until the router drew it. A frozen estimate does not serve either: the global routes'
parasitics written as SPEF (``estimate_parasitics -global_routing -spef_file``) and read back
timed the stage's database at +1.85 ps setup against -10.57 ps on the estimate itself. The step was
taken out again (c4e8cf9) before the detailed route, and r22's detailed route reads the
platform's global-route database, as r21's did. The ECO rule's inputs were unchanged by it.

Swaps in place first in later ECO passes
----------------------------------------

From its second pass on, an ECO pass reads the last route's own extraction, which sign-off's timing
matched to 0.03 ps on r21's ECO pass 1, and every route of r21's area pass moved clock arrivals
that its view had read (its pass 2 route took 10.56 ps of hold). Such a pass now first tries edits
that keep every wire (flow/eco.tcl, EDITS WITHOUT A ROUTE): Vt swaps for setup to
``CCC_ECO_SWAP_SETUP_MARGIN`` (10 ps, the setup margin goal), and a slower Vt on the combinational
cells of each path under ``CCC_ECO_SWAP_HOLD_MARGIN`` (5 ps, the hold margin goal), kept only where
the cell's outputs keep the setup margin and the slew limit less the round's slew margin. If the
view then passes, the pass is written with the swaps alone and no route (the swap-only write that
r21's ECO route already had); otherwise the pass goes on with its full edits. Pass 1 is unchanged.

The hold step was run on r22's placed database (placement parasitics, ideal clocks, a target of
20 ps; a reading of the step, not of the block): 1,002 endpoints were under the target, and it kept
48 swaps in 3 s with setup unchanged at -30.33 ps. With flops allowed too, a scan flop made slower
(``u_tag_ram_2.collar_we``, SDFHx1 from LVT to RVT) took the timer's worst setup slack to -428.8 ps
while a search for paths under -50 ps found none; flops are therefore left out of the step, so a
hold miss from one flop straight into another's scan input is still repaired with a buffer.

The area pass's whole route
---------------------------

The area pass (flow/area.tcl) now takes out the wires of every net, not only of those that its
edits touched, and its route draws the whole block again from the global routes, as the base
route does. Its three DRT-1231 stops (r21's attempt 1 and release 1.1's area pass twice) each came
at a pin of a kept net whose shapes cross a boundary of the detailed router's work squares with
the pin's access point on the other side; the base route, which keeps no wire, never stopped so.
r21's attempt 2 drew 7,267 nets again in 1 h 51 min, its base route every net in 1 h 56 min, so the
whole route costs about the same as a route that does not stop. What it costs in timing against
the kept wires is not known until it has run.

Detailed route and the ECO round
--------------------------------

The detailed route ran from 09:32 to 11:42 UTC at c4e8cf9, whose route and ECO inputs are r21's,
and took 2 h 9 min 45 s on 14 threads at a peak of 39.7 GB (r21: 1 h 56 min, 39.4 GB; a CI run of
38 minutes ran beside r22's first iteration). Its iterations left 31,586, 4,543, 3,095, 70, 5, 5
and 0 violations, the first four as r21's. ``make -C flow eco`` then ran the round, and ECO pass 1
read and edited exactly as r21's had:

======================================= ========================= =========================
ECO pass 1                              r21                       r22
======================================= ========================= =========================
routed base, ECO view: setup, TNS       -34.20 ps, -0.310 ns      -34.20 ps, -0.310 ns
routed base, ECO view: hold             -2.62 ps                  -2.62 ps
Vt swaps in place                       159                       159
hold buffers                            123                       123
slew repeaters                          11                        11
clock slew buffers (tree buffer copies) 2                         2
port register moved                     1 (+52.5 ps)              1 (+52.5 ps)
view before the route (setup, hold)     +25.05, +10.00 ps         +25.05, +10.00 ps
router check before the route           1,030 markers             1,030 markers
route iterations, violations left       5,877, 622, 337, 19, 1, 0 5,877, 622, 337, 19, 1, 0
routed view (setup, hold)               +23.23, +2.05 ps          +23.23, +2.05 ps
worst port register                     51.31 ps                  51.31 ps
======================================= ========================= =========================

Pass 2's view passed, so the round ended after one pass (12:00 to 13:25 UTC, the route about
1 h 5 min). ``make -C flow check-final FINAL_VARIANT=eco`` on r22's ECO database gave the same
verdicts as on r21's: every one passes but utilization (56.3%, cells 11,942 um2, macros
15,449 um2; band 52 to 56), with ``clock_rules`` 1,254 of 1,254, SLVT 9.3%, hold buffers 2.14%
(3,400), 16 chains of 805 and 806 flops, 81,058 signal nets routed.

The area pass (with its whole route) was started on r22's ECO database at 13:25 UTC, at 10b0a8c.
Its edits were r21's again: 595 hold buffers out (43.40 um2; 11 removals undone), 3,575 cells made
smaller (170.47 um2), view +19.47 ps setup and +2.05 ps hold, 6,013 nets touched. It then took
out the wires of all 80,464 nets but the supplies, and the route's first attempt found 0 markers
before it routed (r21's attempt 1, on the kept wires: 658) and had begun its pin access at
13:48 UTC, when the session had to land. The route has no figures yet.

What was not run on r22: the area pass to its end and the ECO passes after it, the final GDS of the
area variant, ``make signoff``, the hand-off views, ``make probe-checks`` and ``signoff run
--release``. Sign-off's timing checks were not run on r22's ECO database; they ran on r21's, whose
flow figures r22's equal (runs/r21.rst). r22 has no final database.
