Run r20: the CD select laid out again
=====================================

r19 (runs/r19.rst) was stopped in global route's repair at -53.9 ps setup and -57.6 ps hold, with
23% more placement wire than r18c. r20 reads why, places three forms of the CD select side by
side, and carries the one that the comparison picks through the base stages. Each form was built
from a clean clone of its own commit with ``build`` linked to a new, empty folder under
/var/cache/ccc-build, at the flow's pinned thread count (8).

Why r19's select cost wire
--------------------------

r19's select is one AND-OR of 42 sources per bit of ``up_context`` under registered take flags.
Synthesis is flat, so ABC builds each bit's OR tree from the same bit of all 32 write buffer
entries and all eight bank read words, and merges entries of different banks into one gate (for
example ``_104433_``, an OAI22x1 into ``up_context[109]``, takes entry 1 of bank 0 and entry 2 of
bank 6). The placer then groups the 4,096 entry flops by bit instead of by bank, while each entry
still drives its own bank's write data mux into the macro's ``wd_in``. That mux now crosses the
macro row.

The picture below marks the select's cells, the take flags, each bank's entries and the
``up_context`` flops on each run's ``3_place.odb`` (``make -C flow select-image``, flow/select_image.tcl
and select_image.py; the pictures in runs/images are its output). Every bank's entries in r19 spread
over 130 to 150 um by 100 um, nearly the whole bank row, against 17 to 62 um in r18c.

.. image:: images/r19_select.png
   :width: 70%

Mean distance of each bank's 512 entry flops from their own macro, in um (the same script):

========= ======= ======= ======= =======
Bank      r18c    r19     r20a    r20b
========= ======= ======= ======= =======
0         48.3    102.8   38.1    6.9
1         11.0    66.4    12.7    6.9
2         9.7     49.5    11.7    6.4
3         10.5    30.1    10.8    6.7
4         8.6     27.3    7.9     6.2
5         6.9     37.6    7.2     6.7
6         6.6     48.9    7.3     5.9
7         15.6    79.6    16.8    7.6
========= ======= ======= ======= =======

Summed by the driver at the root of each buffer chain (signal nets of ``3_place.odb``, pin centres;
a scratch OpenROAD script, not kept), r19's 121,000 um over r18c is 72,000 um in the bank write
data (the entries' mux into ``wd_in``, 42,206 to 114,572 um), 22,000 um in the entry flops' own
nets and 16,000 um in the bank read data. The select's own cells use the same wire as before
(about 79,000 um) with half the cells. Global route's setup repair in r19 met the same wire: its
first violations were ``wd_in`` pins at -238 ps.

The hold miss at ``up_context[109]``
------------------------------------

r19's ``4_cts.odb`` with its own SDC, both corners and placement parasitics, hold at the fast
corner: the worst hold path into ``u_core.up_context[109]/D`` reads +14.5 ps. It starts at entry 1
of bank 0, bit 109, three gates and 7 um away (data path 75.8 ps). The launch clock comes through
the entry's clock gate at 238.2 ps and the capture clock through the register tree at 286.5 ps,
48.3 ps later. The capture side carries three of the tree builder's own ``delaybuf`` cells at the
register tree's root; none of the 61 useful-skew cells of flow/skew.tcl sits on this path, on an
``up_context`` flop, on an entry clock gate or on any of the 20 worst hold paths after the tree
(they sit on ``up_terms``, the merger's window gates and the fill wait gate). The same skew is
there in r18c (+16.6 ps into the same pin, from ``fill_context``), where the entries lay 61 to
104 um from ``up_context`` behind a 14 to 16 cell chain. The cause is the short data path that the
select change made, across a skew that the tree already had between its gated branch and the
register tree.

The same database globally routed (no repair, no pin access) reads +7.9 ps at ``up_context[109]``.
Its worst hold is -95.0 ps at ``fill_context[50]``: a 49 by 16 um leaf clock net after
``delaybuf_210_clk`` into a copy of the fill context's clock gate, which also feeds the gates of
bank 3 and 4 entries, makes the capture 155 ps late. The -94.5 ps that the flow logged at
``up_context[109]`` appeared inside the stage's repair_design and setup repair, which ran before
its hold repair and wrote no database, so it was not located.

Forms of the select
-------------------

- (a) the baseline that r19's record lacks: main with the former select chain (each write buffer's
  priority mux over its entries and its registered hit, ``cd_forward``), the registered stall and the
  flow SDC fix kept (commit 1cb56bb);
- (b) the select in two levels: each write buffer ORs its four entries and its bank's read data
  under its registered take flags into one 128-bit word with the keep attribute, and the core ORs
  the eight words with the fill context and the result register (commit 0f6b02b);
- no third form: the reading above names the flat merge across banks as the cause, and (b) removes
  it.

Cells after synthesis; the select's size counts the combinational cells in the fan-in of the 128
``up_context`` D pins that reach no other flop, macro input or port, as runs/r19_select.rst did.
Placement figures are ``make report-place`` (func, SS, ideal clocks, scan flops, clock gates, OCV
and uncertainty in).

================================= ========== ========== ========== ==========
Placement                         r18c       r19        (a)        (b)
================================= ========== ========== ========== ==========
cells after synthesis             69,787     65,293     70,541     66,020
select's cells (this order)       9,362      4,526      9,504      5,411
global placement HPWL (um)        485,994    597,569    483,891    453,815
WNS (ps)                          -31.7      -27.1      -30.3      -31.4
TNS (ns)                          -1.167     -1.216     -1.862     -2.113
violating endpoints, groups       83, 8      83, 9      139, 12    182, 13
worst group                       up_terms   up_terms   up_terms   bypass_word
hold WNS (ps)                     -0.5       -7.6       -2.1       -3.8
================================= ========== ========== ========== ==========

r18c's select count is r17's RTL in the r17 order of runs/r19_select.rst. (b)'s select in the
three input orders of that record is 5,413 (r17), 5,388 (r16) and 5,409 (split) cells, against
4,556, 4,525 and 4,436 for the flat form and 9,362, 7,735 and 8,296 for the chain; the block is
65,898, 66,296 and 65,922 cells. The kept words survive as 1,024 nets in every order, though in
the r16 order three bits of bank 0 are also read around the kept net.

.. image:: images/r20b_select.png
   :width: 70%

(b) puts every bank's entries beside their macro (6 to 8 um) and its wire is 6.2% below (a)'s, but
its placed WNS is 1.1 ps worse than (a)'s, so by the rule set for this comparison (HPWL within 3%
of (a)'s and WNS no worse) it does not go on, and (a) does. (b)'s worst path is not in the select:
it starts at ``cr_bank[7]`` (the late bank stall) and ends at the pending list's ``bypass_word``
(-31.4 ps). The same start and end read +24.4 to +31.3 ps in (a), with the same stall part
(about 450 ps) and a differently mapped pending list after it (521 against 541 ps), an effect of
ABC's input order like those of runs/r19_select.rst. The flat select's defect, a select whose size
moves with the input order, stays open with (a), and cell_count stays in signoff/pending.

.. image:: images/r20a_select.png
   :width: 70%

Function of the forms
---------------------

Both forms keep the function of main's select. ``make bench`` passed all 12 runs of the locked
testbench on both (BENCH PASS, the same cycle counts in every run), and ``make xcheck`` passed on
both (10,386 checks of control outputs, none unknown). ``make lockstep`` against each run's own
synthesized netlist passed 12 of 12 runs with no mismatch (755,830 cycles; (a) 13,072 registers,
``cd_forward`` and the 32 ``lookup_match`` flops among them; (b) 13,112 registers). The synthesis
signature in (a)'s build folder equals the one recomputed from 1cb56bb's files.

Planted faults, each in a copy of the RTL, run through the testbench:

================================================================ ==================
Fault                                                             Runs failing
================================================================ ==================
(b) the read data flag set on a buffer hit too                    10 of 12
(b) bank 7's word left out of the core's OR                       12 of 12
(b) bank 2's buffer given bank 3's read data                      12 of 12
(a) ``cd_forward`` ignored (the result register never taken)      9 of 12
(a) the buffer's mux takes the lowest matching entry              0 of 12
(a) the buffer's mux never takes entry 3                          0 of 12
================================================================ ==================

The lowest-entry fault cannot fail: a load to a set that the buffer holds replaces that entry, so
at most one entry matches (shown by induction on a copy of the write buffer with yosys
``sat -tempinduct``, which fails once the load ignores the match). The entry 3 fault survives
because no run of the testbench ever loads entry 3 of any bank: the buffers never hold four
entries at once, since the stall holds the pipeline, and with it the loads, from three entries on.
Whether entry 3 can be reached at all was not settled; if it cannot, its 136 flops per bank are
dead. The testbench is locked, so no case was added; the gap stays open (below).

The tree and global route
-------------------------

r20 goes on from (a)'s own build folder (/var/cache/ccc-build/r20a, a clean clone of 1cb56bb), so
its synthesis, floorplan and placement are those of the table above.

The tree stage copied the 85 clock gates 570 times at 24 flops a gate (r19: 992 copies, since its
entries were spread over the bank row) and put 85 delay cells for useful skew (r19 61, r17 30)
and 3,080 hold buffers, 1.93% of the cell area (r19 3,746, 2.28%). It ended at +2.5 ps setup and
+9.6 ps hold in the flow's view (r19 +19.6 and +9.6 ps, r17 +10.9 and +9.8 ps).

Global route ended with no overflow at 867,937 um of wire (r19 1,187,820, r17 883,356), 21.6% of
the resources. Its repair_design took 191 slew misses (309 buffers, 36 resizes), and the timing
repair converged in 5 minutes where r19's ran for more than 40::

    final |  0 | 515 | 98 | 4 | 151 | +0.0% | -9.440 | -1033.2 | -74.4 | 51 | u_core.up_terms\[2\]$_SDFFCE_PP0N_/D
    [INFO RSZ-0046] Found 187 endpoints with hold violations.
    final |  0 | 204 |  0 | +0.1% | 10.007 | 0.000 | u_core.tr_payload[98]$_SDFFCE_PP0N_/D
    worst slack max -9.44
    worst slack min 9.97
    tns max -83.49

====================================== =============== =============== ===============
Global route, flow's view              r17             r19 (stopped)   r20
====================================== =============== =============== ===============
setup WNS after repair (ps)            -10.1           -53.9           -9.4
setup TNS (ns)                         -0.112          -1.759          -0.083
hold after repair (ps)                 +9.25           -57.6           +10.0
hold endpoints left                    0               stopped         0
overflow                               0               0               0
wire (um)                              883,356         1,187,820       867,937
====================================== =============== =============== ===============

The stage met the three conditions for the detailed route: setup no worse than r17's, no hold
endpoint left and no overflow. The global-route view still shows 16 data pins over the slew limit,
``data[3]`` of every entry of banks 0 to 3 at up to 485 ps, behind one BUFx16f that
repair_design put on the long write data net (``wire18980``); that net is not a tree net, so the
ECO round's data slew step takes it if the routed database still shows it. The tree's own slew is
read on the routed database.

Detailed route
--------------

The detailed route ran from 15:54 to 17:40 UTC (1 h 47 min, 14 threads, peak 39.3 GB), with
31,637, 4,631, 3,316, 96, 4, 4 and 0 violations by iteration. The ECO round's view of the routed
base database (its own extraction at both corners, the flow SDC with the budgets measured on the
extracted tree):

================================ =============== =============== ===============
Routed base, ECO view            r17             r20 before ECO  r20 ECO pass 1
                                                                 edits (before
                                                                 its route)
================================ =============== =============== ===============
setup WNS (ps)                   -45.5           -38.41          +25.13
setup TNS (ns)                   n/a             -0.375          0
hold WNS (ps)                    -12.7 (FF)      -3.14           +10.01
data pins over 300 ps            55              17              n/a
tree pins over 300 ps            n/a             0               n/a
clock pins over 60 ps            2               1               n/a
port registers over the limit    1               31              30
================================ =============== =============== ===============

r17's column is its sign-off figures (runs/r16_r17_closure.rst), the nearest to the view that the
record has. No tree pin is over the slew limit, so the tree stage needs no change for that class. Every
stage SDC from ``1_synth.sdc`` to ``6_final.sdc`` holds the setup uncertainty line on all 13 SRAM
clock pins beside the hold line.
Setup lost 29 ps from global route's -9.4 ps, as r17 lost 35 ps. The 16 write data pins that the
global-route view showed at 485 ps read 526.1 ps here, and pass 1 puts a repeater on that net
(``eco_data_slew_14``, 16 pins).

Port registers
--------------

The view finds 31 port registers beyond 5% of the period (53.3 ps) from the mean flop arrival. One
is a collar register (+48.4 ps after the move, which pass 1 makes). The other 30 are event port
registers (``u_core.u_merger.in_event``) at -52.8 to -54.9 ps, and pass 1 finds no later leaf within
its 20 um for any of them. They are early already after the tree: on ``4_cts.odb`` (placement
estimate), the 98 ``in_event`` flops hang from four copies of the merger's input clock gate and
two leaf buffers each, and the copies ``in_clk_split_2`` and ``split_3`` clock theirs at -54.3 to
-55.6 ps, ``split_1`` and the gate itself at about -14 ps, and ``split_4`` at +9.5 ps. The tree
builder balanced the gate's copies 65 ps apart, and no stage of the flow looked at port registers
before the ECO round, whose moves reach only 20 um. The class is the tree's, so it is fixed there
(run r21 below); the ECO round of r20 cannot close it.

ECO round
---------

The ECO round started from the routed base at 17:46 UTC with the committed flow of 1cb56bb. Pass 1
moved one port register, put 3 clock slew buffers, 13 data slew repeaters, 95 Vt swaps in place, 4
resizes and 134 hold buffers, and routed its 322 changed nets together with the 1,254 nets under
the tree's non-default rule, which the route now draws again with the rule. That route took
1 h 4 min at a peak of 40.1 GB (r18's whole round of two passes took about 65 minutes, record
of release 1.1) and ended with no violation. Its extracted view:

============================= =================
ECO pass 1, routed            r20
============================= =================
setup WNS (ps)                -2.55 (1 endpoint)
hold WNS (ps)                 +1.07
data pins over 300 ps         0
tree pins over 300 ps         0
clock pins over 60 ps         0
port registers over 53.3 ps   32 (worst 55.06)
============================= =================

``check-final`` on pass 1's database (with r20's ``4_cts.odb`` naming the tree's nets) gives
``clock_rules pass 1254 of 1254 tree nets keep their rule`` (r18c's final database: 0 of 1,273),
so the rule-keeping route works. The same run fails ``utilization`` at 56.3% (band 52 to 56),
which the area pass is there to take back; every other item passes.

Pass 2 found only 10 Vt swaps to make and no net to route again, yet its route draws all 1,254
rule nets once more, about another hour. No pass can close the 30 event port registers (above), so
the round's view cannot pass and r20 will not be signed off; the round was stopped at 19:47 UTC
in pass 2's route, after 2 h 1 min. Pass 1's routed database is kept beside the build folder as
/var/cache/ccc-build/r20-cmp/eco_pass1_6_final.odb (the route of pass 2 had taken the eco
folder's ``6_final.odb`` away; that folder's ``6_1_fill.odb``, ``6_final.spef`` and ``6_final.def``
are pass 1's). The release goes on with r21.

Open
----

- r20 is not signed off: its ECO round was stopped in pass 2, and its area pass and
  ``make signoff`` did not run; its event port registers need the tree stage's fix of r21.
- The testbench never loads entry 3 of a write buffer, so a fault that drops that entry from the
  select survives it; whether entry 3 can be reached at all was not settled.
- The rule-keeping ECO route draws every rule net again in every pass, also when the pass changed
  none of them (pass 2), at about an hour a pass.
- (b)'s placement was not carried further, so its wire advantage was not measured at global route.
- No sign-off run was made on any r20 database.
