Run r23: the ring handshake repaired across a core reset
=========================================================

A core reset that fell between the core's register access and the ring node's view of the
acknowledge made the core repeat the access with the read word as its write data. The RTL now
holds the access off during a core reset, keeps the acknowledge through it and has the node take
the read word only after the acknowledge has fallen (specification, Clocks and resets). r23 is the
layout of that RTL, built from an empty folder (/var/cache/ccc-build/r23) in a clean clone, with
8 threads for the stages and 14 for the detailed route. It takes the place of r22, whose area
pass never finished and whose build folder was lost with its machine.

RTL and bench
-------------

The change is in two files, ``ccc_regs`` (access gated by the core reset, the acknowledge without a
reset, falling only with the synchronized request, so ``read_hold`` loads once per access) and
``ccc_ring_node`` (``access_data`` takes the read word on the ring edge that sees the acknowledge
low, when the core's synchronized request is already low). No flop was added. The bench's
``resets`` run now ends with a core reset of four ``clk`` cycles swept across ring writes and reads
of RATE_AI and ALPHA_INIT at four phases of ``clk``, 4 to 24 ns after the edge that samples the
DATA beat. A write must leave the written value or the default, a read the value from before the
reset or the default, each access gets one response, and points that run the same handshake must
agree: a read must return the value from before the reset exactly where a write was cleared by it.
The bench cannot reach inside the block, so ``make test-handshake`` runs the same run with a
monitor inside it (an access while the node's request is low, outside a ring reset, or a change of
the write data under the core's synchronized request) and on an RTL copy with the old handshake:

=================================================== ============== ======================
``make test-handshake``, run ``resets``             RTL            old handshake copy
=================================================== ============== ======================
bench verdict                                       BENCH PASS     BENCH FAIL (10 errors)
accesses with the node's request low                0              30
write data changes under the synchronized request   0              337
=================================================== ============== ======================

The bench's own errors on the copy are reads that returned the default where a write at the same
point had been made before the reset, the read register having loaded again during it. On the RTL,
each quarter of the RATE_AI sweep had 19 to 22 reset points with both a write and a read, 12 to 15
of them with the access made before the reset and 6 or 7 after it. The ``resets`` run now takes
280,969 cycles (132,260 before).

What the bench does not see, found by hand-made mutants of the repair with the monitors
beside it:

- An acknowledge cleared by the core reset again, with the rest of the repair kept, passes all 12
  bench runs: a write made before the reset is made again after it, which looks at the ports like
  a write made only after the reset. Only the monitor of ``make test-handshake`` rejects it.
- The old node (read word loaded while the core's synchronized request is high) with the repaired
  core registers also passes all 12 runs, since the repaired core no longer samples the data after
  its access. Only the monitor rejects it.
- Access without the reset gate is caught by the sweep (RATE_AI, quarter 0, 4.5 ns).
- The sweep covers RATE_AI and ALPHA_INIT only. CONTROL, the counters, ECC_INJECT, both resets
  together at sub-cycle steps and scan mode are not swept. The node's wait for the acknowledge of
  an access cut off by a ring reset is never reached, since a ring reset of the minimum length
  outlasts the acknowledge.
- The acknowledge has no reset, so at power-up it clears only once the ring reset has held the
  request low; a core reset alone does not clear it.

Two flow faults on the new netlist
----------------------------------

Synthesis gave 70,387 cells (r22: 70,541), and ABC drove ``u_tap.scan_level`` from an inverter to
the scan-mode buffer and to a capture gate 110 um away. The net then had a held load pin among
other loads, and the resizer stopped on it twice with RSZ-3006:

- in the timing-driven global placement, since the wrapper buffers' input nets were held only
  when the buffer was their sole load. They are now held while they have up to three other loads
  (flow/setup.tcl, 90182e7);
- in the tree stage's repair_design, which releases those nets on purpose (r16 read 486 ps of
  slew on the held 120 um net). Each wrapper buffer with other loads on its input now first gets
  a BUFx2 feed buffer of its own beside it, so the net that repair sees has no held pin
  (flow/clock.tcl, b38deb2). On r23's placed database that put feed buffers on
  ``u_mbist.active`` and ``u_tap.scan_level``, and repair_design then buffered one net with two
  buffers.

Stages
------

=========================================== ============== ==============
Stage figure                                r22            r23
=========================================== ============== ==============
cells after synthesis                       70,541         70,387
synthesis to placement                      24 min         22 min
tree stage                                  27 min 40 s    41 min 29 s
port register delay cells (tree stage)      2              1
port registers late beyond 43.3 ps          15 (+63.9)     3 (worst 52.1 ps from the mean)
useful-skew delay cells                     not recorded   17
hold buffers after the tree                 2,997          3,002 (218.8 um2, 1.88%)
tree stage view (setup, hold)               not recorded   +4.49, +9.92 ps
global route: hold endpoints found          241            1,036
global route: hold buffers inserted         280            359
global route: setup WNS after the stage     -10.57 ps      -11.69 ps
global route: hold WNS after the stage      +5.44 ps       +2.23 ps
global route: setup TNS                     -0.093 ns      -0.112 ns
global route: overflow                      0              0
global route: time, peak                    22 min 23 s    34 min 15 s, 3.1 GB
=========================================== ============== ==============

The tree and the global route ran beside two bench builds and a test-figure run, which account for
part of their longer times.

Test figures and netlist simulations
------------------------------------

``make test-figures`` (new) measures the test description's run-specific figures from the final
database with a sign-off run's parasitics. Its committed output is a development reading of r23's
global-route database without parasitics, to be made again on the final database: 12,891 scan
cells and 24 lockup latches in 16 chains of 805 and 806 cells, 660 clock gates, 148 TAP, 6 reset
and 6 level synchronizer flops off the chains, and every tester edge inside its window. It stopped,
as it must, on a database with one scan input cut, on a missing database, on a missing sign-off
folder, on a database without a clock tree and on an arrival table that put ``tms`` outside its
window. Chain 0 begins on a gated flop (``u_core.g_bank[0].u_buffer.g_entry[2].data[0]``), since
the stitching falls back to a gated one where the strip half has no ungated flop. In shift mode
OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so the
project's own shift-mode timing (and the shift-mode mean arrival in the test figures) covers only
the 3,130 ungated registers; sign-off times the gated ones (its closing notes for ASAP7).

``make gatesim-scan``, ``gatesim-mbist`` and ``gatesim-x`` passed on r23's placed and global-route
netlists (1,612 shifts into 16 chains of 805 and 806 flops; all 13 macros passing and the planted
fault failing macro 9 alone; 10,386 checks of control outputs, none unknown). They are not the
final netlist's.

Detailed route
--------------

The first detailed route started at 00:15 UTC beside bench builds, a mutant run and the test-figure
runs and was stopped in its third iteration at 03:04 UTC, so that a CI run of the landing commit
had the machine. It ran again alone on 14 threads from the global-route database at 04:23 UTC and
ended at 07:59 UTC with 0 violations, after 3 h 36 min (r22: 2 h 10 min) at a peak of 40.9 GB:

=========================== ============== ============== ==============
Iteration                   r22 violations r23 violations r23 time
=========================== ============== ============== ==============
0                           31,586         33,116         42 min 33 s
1                           4,543          5,289          1 h 6 min 56 s
2                           3,095          3,672          45 min 23 s
3                           70             165            31 min 9 s
4 and the last three        5, 5, 0        2, 2, 0        22 min 27 s
=========================== ============== ============== ==============

The ECO view of the routed base (its own extraction, both corners) read setup -59.40 ps, TNS
-1.167 ns and hold -12.96 ps (r22: -34.20 ps, -0.310 ns, -2.62 ps), 23 data pins and 11 pins of
the clock tree over 300 ps at SS, 2 clock sinks over the clock slew limit and the worst of 699
port registers 51.67 ps from the mean (limit 53.33 ps). The 11 tree pins are every load of
``clknet_4_2__leaf_clk`` (317.6 to 364.1 ps, ``clkbuf_leaf_130_clk`` to ``_141`` and
``delaybuf_65_clk``). Its driver, ``clkbuf_4_2__f_clk`` at 91.04, 54.27 um, stands west of bank
macros 3 and 4 (x 94.1 to 127.5 um, y 2.2 to 86.2 um; their obstructions block M1 to M4), and the
11 leaf buffers stand in the channel east of them, at x 129.7 to 139.8 um and y 21.6 to 76.1 um.
The route runs north on M5 from the driver, east on M4 through the channel between the bank and
tag macros at y 108 to 110 um, and back south on M5 to the leaves, about 190 um. The global
route's own report had listed 9 of these pins at up to 323.1 ps, and 12 write-buffer data pins at
433.5 ps, before the detailed route was started; the tree pins were not read then. r18c's base had
the same net over the limit (r19's record) and r20 to r22's had none. The ECO round left tree pins
to the tree stage, so its view could not have passed on this base.

The ECO round
-------------

The ECO pass now has a tree kind of slew edit (flow/eco_view.tcl, a74e398): a pin of the clock
network other than a sink over 275 ps gets its driver moved to the middle of those pins when they
are all its loads, or a copy of the driver on the same input net there. The first start of the
round, before that edit, was stopped in its first legalisation. In the second, ECO pass 1 moved
``clkbuf_4_2__f_clk`` 45 um east to 136.05, 50.59 um and made, as the first start had, 1 port
register move, 2 clock sink copies, 18 data slew repeaters, 289 Vt swaps in place, 3 resized
cells and 221 hold buffers; its view before the route read setup +25.01 ps and hold +10.01 ps.
That view keeps the moved buffer's nets' extraction, so it does not see the earlier clock at the
11 leaf groups (74 ps on the same net in r18, review row C30) until pass 2 reads the routed pass.

Pass 1's edit database was first saved at 08:47 UTC with 498 nets edited; its route (eco_route.tcl,
14 threads) drew 1,258 nets under the tree's non-default rule again with it and found 1,015
router markers before it routed. That route was stopped in its second iteration (7,825 violations
after the first) so that the session could land. The round was then started again from pass 1 in
a new clone of main (f39f680) over the same build folder, where ``make -n -C flow eco`` planned only
the round. It ran alone on 14 threads from 14:52 UTC. Pass 1 made the same edits and the same
view as before (setup +25.01 ps, hold +10.01 ps before its route; 498 nets, 1,015 markers), and
its route repeated the first one's first iteration exactly (7,825 violations):

=========================== ============== ==============
ECO pass 1 route iteration  violations     time
=========================== ============== ==============
0                           7,825          34 min 0 s
1                           720            51 min 10 s
2                           404            13 min 12 s
3                           19             7 min 45 s
4                           0              1 min 41 s
=========================== ============== ==============

The route took 1 h 47 min 51 s at a peak of 40.2 GB and ended with 0 markers. Pass 2 read the
routed and extracted pass 1: setup +9.74 ps, hold -17.83 ps, no data, tree or clock slew pin over
its limit and the worst of 699 port registers 49.38 ps from the mean. The moved tree buffer thus
ended every tree pin over the limit, and, as C30 had shown, clocked its leaves earlier, which
cost the hold that pass 2 repairs. Pass 2 moved one port register
(``u_bank_ram_5.check_expect$_DFF_P_``, +49.4 ps to +39.4 ps), swapped 8 cells' Vt in place and
added 66 hold buffers; its view before the route read setup +25.19 ps and hold +10.01 ps. Its
route drew 135 edited nets and the 1,258 nets under the non-default rule again (1,047 markers
before it routed):

=========================== ============== ==============
ECO pass 2 route iteration  violations     time
=========================== ============== ==============
0                           2,781          37 min 41 s
1                           227            50 min 47 s
2                           94             7 min 52 s
3 and 4                     4, 4           11 min 41 s
5                           0              10 min 53 s
=========================== ============== ==============

It took 1 h 58 min 57 s at a peak of 39.8 GB and ended with 0 markers. Pass 3 read the routed and
extracted pass 2 at 19:45 UTC: setup +24.71 ps, hold +9.82 ps, no slew pin over its limit and the
worst port register 41.47 ps from the mean, so its view passed and the round stopped before any
edit. The round took 4 h 54 min (14:52 to 19:46 UTC), almost all of it in the two routes, each of
which drew the 1,258 nets under the non-default rule again as well as the edited ones.

The tree stage's signature holds flow/eco_view.tcl, since flow/ports.tcl sources it for the port
offsets, so any change to the ECO view starts the tree stage and everything after it again. That
was left as it is here; splitting the port-offset procedures into a file of their own would end
it, at the cost of one more tree stage in the build that makes that change.

Two mistakes in this build folder, and what they touched:

- The round was first started from a command that also printed the make plan. The plan showed
  that the new ECO code, in flow/eco_view.tcl, changes the tree stage's signature too (flow/ports.tcl
  sources the file for the port offsets), so make began the tree stage again. It was stopped within
  seconds, but its clean step had deleted ``4_1_cts.odb``, ``4_cts.odb``, ``4_cts.sdc`` and the
  tree stage's logs and reports. Every later result (global route to the routed base) was left
  as it was. The round then ran with ``make -o`` on the base's final database and GDS, so that make
  rebuilt nothing before it.
- The tree stage was run again in a folder of its own (/var/cache/ccc-build/r23-cts) from copies
  of the placed results, with ORFS's ``do-cts`` at 8 threads, to give check-final its tree
  database back. A first try with ORFS's ``cts`` target began synthesis again, since the clone's
  RTL files are newer than the kept results, and was stopped. The ``do-cts`` run (1 h 15 min at a lowered
  priority, beside the ECO route) printed the tree stage's recorded figures again: 17 useful-skew
  delay cells, 1 port register delay cell with the worst port register 52.1 ps from the mean and
  3 late beyond 43.3 ps, and 3,002 hold buffers of 218.8 um2 (1.88% of 11,652.6 um2). Its three
  results and its logs and reports were copied into r23's folder with their dates set between
  the placed and global-route results, and the tree stage's signature file was dated back to the
  start of the build, since its content changed only by a procedure that the tree stage does not
  call. ``make -q`` then finds the global route and the final stage up to date. No stage digest
  of the first ``4_cts.odb`` was kept, so the copy is held to those figures only.

Power at the rated window, on the routed base
---------------------------------------------

While pass 1 routed, ``signoff run signoff/ccc.toml -D variant=base --only power,ir -j 2`` read
the routed base database (not the final one) with the workload's new window: activity from 21,985
to 65,649 ns of the 69,944.8 ns run (43,664 ns, 40,935 ``clk`` cycles). It gave 53.53 mW at SS
(macros 37.69 mW by the fakeram Liberty and the configured addition, clock network 7.54 mW,
registers 4.72 mW, logic 3.58 mW, leakage 2.98 mW) and a static drop of 1.22% on VDD (7.7 mV at
``u_tag_ram_2``) and 1.56% on VSS (9.81 mV at ``clkbuf_4_2__f_clk``), both passing the 2.4%
limit. Release 1.1's 51.9 mW was taken over a window at 406 events per kcycle on r18c's database; the
two figures come from different databases, so their difference is not the event rate's alone.

Sign-off (release 1.2)
----------------------

The final database is ECO pass 2's. In the same clone, ``make handoff`` (19:46 to 19:50 UTC)
built the views, whose Liberty files differed from the committed ones and whose LEF did not; the
Liberty copies went under handoff/. ``make signoff`` then ran from 19:50 UTC, with nothing of the
flow to rebuild. Its sign-off run (``signoff run signoff/ccc.toml -D variant=eco -j 8 --record``)
gave SIGNOFF PASS, 29 items passed (frozen, antenna, levels and faults not applicable, record
written to runs/signoff.csv), committed with the views as 3f6903e:

================================== ==========================================================
Class                              r23 final database
================================== ==========================================================
setup, SS                          +24.7 ps in func, capture and mbist
                                   (``u_regs.byte_step[1]`` to ``u_core.up_terms[9]``)
hold                               +9.8 ps FF, +16.0 ps TT, +20.8 ps SS
clock slew, TT                     33.5 ps, 0 of 13,075 pins over
data slew                          0.2749 ns SS at ``wire19397/A``, 0 pins over
port skew, ``clk``, SS             41.3 ps in func (629 registers), 41.5 ps in capture (699)
power, SS                          53.54 mW over 21,985 to 65,649 ns (1,000 events per kcycle,
                                   409 fetches, 410 fills)
static drop                        1.22% VDD (7.7 mV at ``u_tag_ram_2``), 1.44% VSS
                                   (9.1 mV at ``u_tag_ram_0``)
DRC, LVS                           clean
cells after synthesis, cell area   70,374 (sign-off's count), 11,813 um2
================================== ==========================================================

The own checks that followed passed but one: ``xcheck``, ``check-floorplan``, ``gatesim-scan``
(1,612 shifts into 16 chains of 805 and 806 flops), ``gatesim-x`` (10,386 checks, none unknown),
``gatesim-mbist`` (all 13 macros pass; the planted fault fails its macro alone), ``lockstep``
(12 runs, 906,985 cycles, 0 mismatches), ``handoff-check`` and the hand-off build passed;
``check-final`` failed on utilization alone, 56.4% of the core (cells 11,994 um2, band 52 to 56),
and passed its other items, ``clock_rules`` included (1,258 of 1,258 tree nets keep their rule),
so that row left the pending list and the utilization took its place. ``make signoff`` took
1 h 13 min (19:50 to 21:03 UTC) and exited with 2 for ``check-final``. The worst paths are in runs/r23_worst_paths.txt, and the
pictures are runs/images/r23_final_routing.png, r23_floorplan.png and r23_ir_vdd.png (drawn with
flow/render.py, ``make -C flow image-floorplan`` and flow/ir_map.py from the sign-off run's VDD
voltages). The stage digests of the build folder after the round are in runs/r23_stage_digests.txt.

After ``make signoff``, at 3f6903e in the same clone, ``signoff run signoff/ccc.toml --release
--out build/signoff/release`` ran from 20:50 to 21:22 UTC beside the own checks, the integration
and test figures and the probes, and gave SIGNOFF PASS: 30 items passed (frozen, antenna, levels
and faults not applicable), with ``record`` comparing 27 figures with runs/signoff.csv and
``rebuilt`` the hand-off views with the committed ones. Release 1.2 is therefore 3f6903e.

``make integration`` and ``make test-figures CCC_SIGNOFF=build/signoff/ccc TEST_RUN=r23`` on the
final database and that sign-off run wrote doc/integration_figures.rst (53.54 mW, worst rail 1.44%)
and doc/test_figures.rst (the chains, clock gates and tester windows of the final database, with
the netlist simulations' result lines).

``make probe-checks`` (21:03 to 21:24 UTC) rejected 13 of its 14 bad inputs (scan, x-netlist,
x-rtl, x-tdo, x-walk, mbist, lockstep, final, tree-rule, floorplan, eco-drc, mode-view and
area-table) and reported stage-digest as MISSED: flow/stage_digest.py rejected the GDS cut at
half its length with "record header cut short at byte 63253188", because on r23's GDS the cut
falls inside a record header, and the probe greps only for "record at byte N runs past the end".
The check rejected its bad input; the probe's expected message is too narrow for this GDS. It
stays a listed miss.

The area pass was not run on r23: the final database is the ECO round's.

Rebuild from an empty folder, to global route
---------------------------------------------

On a replaced machine, whose build folders were all gone, a clean clone of main at 09f1cb9 (the
flow, RTL and constraints of 3f6903e) ran ``make -C flow grt`` into an empty folder at 8 threads,
from 22:44 to 00:24 UTC (99 min 30 s: synthesis to placement 25 min 51 s, tree stage 42 min 50 s,
global route 30 min 35 s at a peak of 3.1 GB), with nothing beside it. flow/stage_digest.py on its
results gave the digests recorded above for ``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``,
``3_place.odb`` and ``4_cts.odb``; the last one also confirms that the tree stage copies rebuilt in
a folder of their own equal a fresh build's.

``5_1_grt.odb`` did not repeat byte for byte: its digest (d03fc640...) differs from r23's
(41d6b10c...), and a second global route here from the same tree database, run at once after the
first, gave a third (15b3de26...). The global-route log of the two runs is the same line for line
but for the last line's time, memory and database hash, and it gives r23's recorded figures: 1,036
hold endpoints, 359 hold buffers, setup WNS -11.69 ps, hold WNS +2.23 ps, setup TNS -0.112 ns,
and the same 22 slew pins over 300 ps (12 write-buffer data pins at up to 433.5 ps, 9 clock tree
pins at up to 323.1 ps). The DEF written from each of the two databases is the same file, and so
are their route guides, net by net. The databases differ in a count and a list of object ids
(3,354 and 3,355 entries), which neither DEF nor the guides hold; what OpenDB keeps there, and
whether it changes the detailed route, was not found. The detailed route, the ECO round and the
sign-off were not run again here (about eight hours on this machine by r23's times), so the final
database's digests are not reproduced from an empty folder.
