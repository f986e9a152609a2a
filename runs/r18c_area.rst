Run r18c: standard-cell area taken back on r18's routed database
================================================================

r18 signs off, but ``check-final`` read 56.3% utilization (cells 11,939 um2 and macros 15,449 um2
in the 48,682 um2 core) against the specification's 54% with 2 points of tolerance (Floorplan and
clocking). The outline is fixed, so the standard cells must shrink: 56.0% needs 126 um2 less, and
we aimed at 55.5% (about 370 um2) to leave room for a later ECO. r18c is an area pass on r18's
final database, routed and extracted like an ECO pass, followed by ECO passes while its view
misses. Its base stages and ECO round are r18's (r17's base build folder, ECO flow feb9a86), reused
through the stage signatures.

Where the area is
-----------------

``make -C flow area-table`` times the database in each mode at SS and FF (one session each, as the
mode view does) and sorts the standard cells by kind. Beside each kind it gives the part that could
go or shrink inside the margins: (a) one size step down where setup keeps 25 ps plus the cell's own
delay in every mode, (b) hold buffers whose removal keeps 10 ps plus their own delay at SS and FF,
and (c) repair buffers whose driver can take their load. Every session's worst slack equals the
mode view's of r18 to 0.01 ps. On r18's final database:

.. list-table:: Standard-cell area of r18 by kind, with the room the table finds (um2)
   :header-rows: 1

   * - Kind
     - Cells
     - Area
     - (a) one step down
     - (b), (c) removal
     - Room
   * - scan flops, flops, lockup latches, clock gates, taps, ties
     - 20,047
     - 5,112.11
     - fixed
     - fixed
     - 0
   * - clock tree (buffers, delay buffers, the ring clock mux)
     - 3,247
     - 649.39
     - not sized
     - not sized
     - 0
   * - hold buffers
     - 3,955
     - 299.58
     -
     - 1,231 cells, 94.96
     - 94.96
   * - placement repair buffers
     - 4,717
     - 428.07
     - 791 cells, 15.51
     - 1,355 cells, 110.85
     - 126.36
   * - long-wire repair buffers
     - 589
     - 114.95
     - 66 cells, 1.90
     - 278 cells, 59.25
     - 61.15
   * - load and slew repair, setup repair
     - 502
     - 64.95
     - 36 cells, 0.89
     - 170 cells, 23.87
     - 24.76
   * - scan enable tree
     - 838
     - 85.69
     - 831 cells, 12.15
     -
     - 12.15
   * - port buffers, scan buffers, skew delay cells, ECO cells, others
     - 929
     - 70.84
     -
     -
     - 0
   * - logic upsized by repair (against the synthesized netlist)
     - 442
     - 51.76
     - 119 cells, 3.95
     -
     - 3.95
   * - the rest of the logic and inverters
     - 50,650
     - 5,061.49
     - 19 cells, 0.32
     -
     - 0.32
   * - total
     - 85,916
     - 11,938.83
     - 34.71
     - 288.93
     - 323.65

Nearly all the room is in buffers. The logic is already at the smallest size that synthesis may use
(x1 cells, and AND2x2, OA211x2 and the like where no x1 exists), and flops, clock gates and taps do
not change. The clock tree is the largest remaining kind, but sizing it moves skew and every port
budget, so it was left out. About 89 um2 of the room sits on paths with only 25 to 100 ps of setup
slack, so not all of it can go at once.

Between r16 and r17 the final databases lost 255 um2 (hold buffers -448 um2, skew delay cells
-46 um2, clock tree +143 um2, clock gates +55 um2), and r18's ECO round added 45 um2 (386 hold
buffers, 39 ECO cells). The synthesized netlists grew from 68,031 to 69,800 cells for r17's
four-flop change in ``ccc_regs``. Both runs repeat exactly from their commits, with the same
synthesis settings, and ABC receives the same logic in both: the new process shifts Yosys's
generated names, so 2,236 of ABC's 14,617 inputs reach it in another order. ABC maps the same
logic to 54,897 gates in r16's order and 56,666 in r17's, and shuffling the inputs gave 54,607 to
56,112 for r16's logic and 54,608 to 54,953 for r17's. In r17's order the 128-bit
``next_up_context`` select in ``ccc_core`` tipped into a larger form on every bit (76 cells a bit
against 61), which is 92% of the growth; its extra cells are mostly INVx1 and OA211x2. Keeping
``ccc_regs`` as a module of its own (``SYNTH_KEEP_MODULES``) gave 67,971 cells for r17's RTL, but
it changes names that the checks, the scan scripts and the lockstep pairing rely on, and it
guards against edits in ``ccc_regs`` only. Neither was adopted: the routed database gives the area.

Why repair_timing -recover_power stopped
----------------------------------------

``repair_timing -recover_power 100 -setup_margin 10`` on r18's final database stopped with signal
11. With the resizer's debug output on, its first move was::

    [DEBUG RSZ-recover_power] resize input467/Y BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_R
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::Resizer::replaceCell(sta::Instance*, sta::LibertyCell const*, bool)
     6# rsz::RecoverPower::downsizeDrvr(...)

The swap of the port buffer ``input467`` died in the global router's callback, which marks the
buffer's nets dirty. That session had loaded the routed database without opening an incremental
global route; with one open, as the ECO passes and the area pass open it, the area pass made 3,568
swaps without a fault. The chosen master is also one that the platform bars (``*xp*``), since the
session had not set the flow's do-not-use list. The area pass therefore opens the incremental
global route before any edit and picks its own masters from the allowed ones. The resizer's ``remove_buffers`` then stopped on the routed
database with GRT-0703 (no routing segment at the pin while merging the two nets' global routes),
so the pass joins the nets in the database itself.

The area pass
-------------

flow/area.tcl reads the ECO round's final database with its own extraction in the ECO view (flow
SDC, both corners, the SRAM pins' setup uncertainty put back) and, with the incremental global
route open:

- takes out each hold buffer (in name order, on the timing that the earlier removals left) whose
  hold slack less its own delay at the fast corner keeps 10 ps plus a 2 ps guard. Its loads move to
  its input net; if a load then reads hold under 10 ps, or the driver loses setup below 25 ps (or
  below what it had) or its loads' slew rises over 275 ps, the buffer is put back in its place;
- gives each buffer and logic cell the smallest master of its function and Vt flavor that the flow
  allows, trying from the smallest up, if its outputs keep 25 ps of setup, the pins it drives and
  the pins that those cells drive stay under 275 ps of slew, and its outputs and its drivers keep
  their hold slack or 10 ps. Cells on clock, special or do-not-touch nets, flops, latches and clock
  gates are left alone, so no clock pin, port register, scan chain order or lockup latch changes.

Removed cells leave gaps for the fillers and smaller cells keep their places; the touched nets lose
their wires, and the route is the ECO round's (flow/eco_route.tcl). ``make area`` then runs ECO
passes (flow/eco.tcl) on the area variant while its view misses, at most two (flow/area.mk).

The run
-------

``make area`` ran from a clean checkout of 8696f9f over r18's build folder (1 h 17 min). The area
pass's view of its input matched r18's sign-off (setup +16.53 ps, hold +8.48 ps). Its edits:

.. list-table:: The area pass on r18's database (its own view, ps and um2)
   :header-rows: 1

   * - Step
     - Edits
     - Setup
     - Hold
     - Standard cells
   * - read
     -
     - +16.53
     - +8.48
     - 11,938.83
   * - hold buffers
     - 1,069 removed (81.34 um2), 22 removals undone
     - +16.53
     - +8.48
     - 11,857.49
   * - smaller sizes
     - 3,568 cells (175.86 um2): 3,195 buffers, 118 inverters, 255 logic cells
     - +16.34
     - +8.48
     - 11,681.63

The route (attempt 1) released 6,122 nets and took 22 min at a peak of 36.8 GB: 585 router
markers before it, then 34,456, 2,493, 1,274, 33, 3, 3 and 0 violations by iteration. The routed
and extracted database read setup -17.41 ps at 164 endpoints (TNS -83 ps, worst at
``u_core.g_bank[1].u_buffer.g_entry[2]``'s data registers), hold +7.01 ps and 2 data pins over
300 ps. So the route cost about 34 ps of setup, against the 25 ps margin that the downsizing kept;
the pass's view held the input extraction on every rerouted net and no parasitics on the pins that
a removed hold buffer's loads brought to its input net, and the routed database that would show
which edits lost it was overwritten by the next pass, so the loss was not read path by path.

ECO pass 2 (flow/eco.tcl on the area variant) put 12 slew repeaters on the nets with pins over
275 ps and fixed setup with 114 Vt swaps in place (+25.01 ps, hold +4.91 ps); it needed no hold
repair. Its first route attempt stopped with DRT-1231 at
``u_core.u_table.g_entry[3].held[11]/SE``; the second, with the blocked cell's 5 nets released,
routed 24 nets in 13 min (2,564, 73, 19, 0 violations). Pass 3 read +6.19 ps and +4.88 ps, no slew,
clock slew or port register over, and the round stopped.

Sign-off
--------

``make signoff`` ran from a clean checkout of 8696f9f's successor 45cc3c2 (the area table, no flow
change) over the same build folder. Its verdict was SIGNOFF FAIL with one failure: the hand-off
Liberty views (``rebuilt``), which the run had built from the new database. Every own check
passed, ``check-final`` at 55.7% (cells 11,683 um2, macros 15,449 um2). The views and
runs/signoff.csv were renewed from that run (commit 110820e), and ``make signoff`` from a clean
checkout of 110820e gave SIGNOFF PASS (29 checks passed, none open; not applicable: frozen,
antenna, levels, faults, record):

- setup +6.2 ps in func, capture and mbist at SS (``u_core.g_bank[6].u_buffer.nearly_full_q`` to
  ``u_core.cr_payload[64]/D``), hold +4.9 ps FF (``u_core.cd_payload[71]`` to
  ``u_core.writeback_context[104]/SI``), +10.6 ps SS;
- clock slew 35.3 ps at TT, 0 of 13,036 pins over; port skew 44.8 ps SS in func, 45.0 ps in
  capture, 0 of 595 and 665 port registers over;
- data slew 0.2993 ns SS at ``place11951/Y``, 0.262 ns TT, 0.263 ns FF, no pin over 0.3 ns;
- DRC and LVS clean, IR drop 1.39% VDD and 1.43% VSS, 51.9 mW at SS, 734,604 um of wire.

``place11951`` was a BUFx10 that the area pass made a BUFx4f (and pass 2 an SLVT one). Its slew
check reads the pins that a cell drives and the pins that those cells drive, but not the cell's own
output pin, where the slew is highest on a long net; it was within the limit by 0.7 ps. The check
is not changed in this run, so that the rebuild from an empty build folder repeats this database.

The clock tree's cells are the same in r18 and r18c (2,673 drivers of clock nets, same masters
and places), yet sign-off's mean clk latency at SS rose from 435.4 to 450.6 ps, ring_clk's from
197.8 to 205.1 ps and tck's from 261.3 to 270.1 ps, with skew and port skew about equal (45.0 ps
against 46.4 ps). The extraction shows why: the clock nets' capacitance rose from 7.21 to 7.30 pF,
most of it on the top of the trees (``clk`` 17.9 to 20.6 fF, ``clknet_1_0_0_clk`` 6.7 to 9.7 fF,
``clknet_0_ring_clock`` 7.7 to 9.9 fF). The ECO route takes the tree's non-default rule (double
spacing) off every net for its run, so signal wires of the 6,146 rerouted nets could be drawn at
the minimum spacing beside the trunks; this was not checked shape by shape. Internal paths see
both ends move together, and the port budgets follow the tree, so timing held, but the integration
figures (regenerated from r18c) carry the later latency.

The mode view of the final database (``make -C flow mode-view``) against sign-off (ps; every
count of failing endpoints is 0 on both sides):

.. list-table:: r18c's final database: the mode view against sign-off
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF, view
     - Setup, sign-off
     - Hold SS / TT / FF, view
     - Hold, sign-off
   * - func
     - 6.19 / 154.82 / 220.38
     - 6.19 / 154.83 / 220.38
     - 10.62 / 9.52 / 4.88
     - 10.62 / 9.52 / 4.88
   * - shift
     - 1160.19 / 1217.90 / 1253.01
     - 1160.20 / 1217.91 / 1253.01
     - 10.62 / 9.52 / 4.88
     - 10.62 / 9.52 / 4.88
   * - capture
     - 6.19 / 154.94 / 220.41
     - 6.19 / 154.95 / 220.41
     - 10.62 / 9.52 / 4.88
     - 10.62 / 9.52 / 4.88
   * - mbist
     - 6.19 / 154.82 / 220.38
     - 6.19 / 154.83 / 220.38
     - 10.62 / 9.52 / 4.88
     - 10.62 / 9.52 / 4.88

``make probe-checks`` at 110820e on r18c's results rejected all 11 bad inputs; the area table's
own probe (a session file cut short), added after the run, is rejected too.

After the run, ``make -C flow area-table`` finds 101.5 um2 of room left (181 hold buffers,
13.9 um2; repair buffers that could go, 85.8 um2; one step down, 1.75 um2), nearly all in
buffer removals that the pass does not make. The utilization is 55.7%, short of the 55.5% aimed at.

Pass 2's hold reading in r18
----------------------------

In r18, pass 1's edits left hold at -2.58 ps in the pass's view, and pass 2 read its routed and
extracted database at -68.37 ps. Pass 1's routed database no longer exists, so its edit step was
run again alone from r17's database (its log equal to r18's ``eco_1.log`` line for line, hold
-2.58 ps, TNS -6.01 ps), and pass 2's input was rebuilt from r18's final database by taking out
pass 2's 103 hold buffers and its repeater, putting its 4 port registers back on their old leaf nets
and undoing 30 of its 33 cell changes. The rebuild reads hold -76.05 ps (TNS -1,037.8 ps) and setup
-13.43 ps against pass 2's -68.37 ps and -12.19 ps, with the same worst registers.

The misses are scan hops inside ``u_core.g_bank[3].u_buffer``, each a direct QN to SI wire with no
hold buffer of pass 1 on it (pass 1's view before the route, then the rebuild, at the slow and the
fast corner, ps):

.. list-table::
   :header-rows: 1

   * - Endpoint (SI of ``g_bank[3].u_buffer``)
     - Launched by
     - Before the route
     - Rebuilt input of pass 2
   * - ``g_entry[1].data[70]``
     - ``data[63]``
     - +21.77 / +16.20
     - -76.05 / -67.66
   * - ``g_entry[1].data[45]``
     - ``data[46]``
     - +19.92 / +15.17
     - -75.63 / -67.33
   * - ``g_entry[0].data[70]`` (pass 2's worst, -68.37)
     - ``data[63]``
     - +20.21 / +16.08
     - -73.82 / -65.93
   * - ``g_entry[3].data[64]``
     - ``data[66]``
     - +36.54 / +25.60
     - -54.86 / -55.66

The cause is pass 1's own clock edits, which its view could not see before the route. Its data
slew step found the tree net ``clknet_4_2__leaf_clk`` over the limit (365.8 ps) and, since every
load of the net was over, moved its driver ``clkbuf_4_2__f_clk`` about 41 um east to them. The view
keeps the input extraction on nets whose cells move, so hold read -47.49 ps both before and after
the move. Routed, the net carries 28.8 fF instead of 56.8 fF and the slew at ``delaybuf_53_clk``
falls from 331 to 49.6 ps, so the registers below clock about 74 ps earlier (``data[63]`` at
421.0 ps instead of 495.0 ps at SS). The longer wire to the moved buffer slowed its neighbour
``clkbuf_4_3__f_clk`` by 15 ps at SS, so the capturing registers (``data[70]`` and the like) clock
later. The scan hops between the two groups lost about 90 ps. The smaller misses (-3 to -12 ps, at
``g_bank[4]``'s ``lookup_match`` and ``u_pend_ram.check_valid``) come from pass 1's clock buffer
copies on the ``clk_regs`` tree, which had no wires in the view.

Neither the route of pass 1's hold buffers nor the port budgets caused it. Only one of the misses
(``up_context[120]/D``, -7.3 ps) lies on a net that a pass 1 hold buffer split. The budgets'
reference pin moved, but its earliest arrival moved by +2.4 ps at SS and -0.7 ps at FF; the one
port path among the misses (``scan_in[11]`` to ``u_pend_ram.check_valid/SI``) lost 24.5 ps through
its capture clock, not its budget. The ECO passes' data slew step therefore treats a clock net
whose loads are tree buffers as data and moves a tree buffer whose effect the view shows only after
the route; the ECO scripts are not changed here, since every change to them reruns the round. The
area pass leaves every clock net alone and did not meet such a swing (hold +8.48 ps before its
route, +7.01 ps after it).

r18d: repair buffers taken out as well (not adopted)
----------------------------------------------------

A second form of the pass was run on a copy of r18's build folder, to reach the 55.5% aimed at and
to close the slew gap at ``place11951``. It was not committed to main. Beside r18c's edits it took
out placement, long-wire, slew and setup repair buffers whose two nets lie within 15 um (half the
perimeter around every pin), where the drivers kept 25 ps of setup and the slew limit without
them, with the same undo as for hold buffers, and every slew check also read the cell's own
output pins.

- Edits: 1,069 hold buffers (81.34 um2) and 1,248 repair buffers (100.54 um2) out, 77 removals
  undone, 3,419 cells smaller (173.30 um2); 11,583.65 um2 (55.5%) with setup +16.34 ps, hold
  +7.19 ps and no slew pin over in the view; 6,791 nets to route.
- Route: 35,278, 2,574, 1,201, 36, 6, 6 and 0 violations, 25 min at a peak of 37.0 GB. The routed
  database read setup -72.71 ps (TNS -4,526 ps), hold +7.49 ps and 19 data pins over 300 ps.
- ECO pass 2: 13 repeaters, 526 Vt swaps (setup -9.05 ps), setup repair (85 cells to another size,
  2 new; +25.18 ps), 74 hold buffers (+10.00 ps); 462 nets to route (6 of them clock nets). Its
  first route attempt stopped with DRT-1231 at ``u_core.u_table.g_entry[3].held[11]/SE``, as in
  r18c; the second routed (6,071, 253, 105, 1, 0 violations). Pass 3 read setup +2.84 ps and
  hold +8.92 ps with no slew or port register over, and the round stopped at 11,595 um2 (55.6%,
  ``check-final``). Sign-off was not run on it.

The view had no wire for the loads that a removed buffer's driver took over, so the route cost
89 ps instead of 34 ps, and closing it took 526 Vt swaps and 85 larger cells. The gain over r18c
(88 um2, 0.1 points, at 3.4 ps less setup slack in the view) did not justify a change that had not
been through sign-off, so r18c's pass stands, and the release rebuild is to repeat it.

What is left
------------

- The downsizing's slew check misses the cell's own output pin (``place11951/Y`` at 0.2993 ns).
- The route of the area pass lost 34 ps of setup, more than the 25 ps margin; ECO pass 2 closed
  it, but the loss was not read path by path.
- Repair buffers that no longer carry a fix are not taken out by the pass on main: the table
  counts 1,289 removals (99.7 um2) on r18c. r18d took out 1,248 on short nets, and its route cost
  89 ps, since the view has no wire for the loads that a driver takes over.
- The ECO round's data slew step can move a tree buffer (pass 2's hold reading in r18, above).
- The clock tree (649 um2, BUFx12 throughout) is the largest kind that no pass sizes.
- The ECO route runs without the tree's non-default rule, and the trunks gained coupling: clock
  latency rose 15 ps at SS in r18c with no clock cell changed.
- The rebuild from an empty build folder, the release run, was not made.
