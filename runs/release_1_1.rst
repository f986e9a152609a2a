Release 1.1: run r18c rebuilt from an empty build folder
=========================================================

Run r18c signs off (runs/r18c_area.rst), but its ``make signoff`` reused r18's build folder for
every stage before the area pass, so it did not show that the committed files alone rebuild the
signed-off database. This run is that rebuild: a clean clone of main at commit b19903f (the head
that holds r18c's flow and records), its ``build`` a link to a new, empty folder under
/var/cache, and ``make signoff`` at the flow's pinned thread count (8 for every stage, as
flow/Makefile sets it), started at 02:10:48 UTC with nothing else routing beside it. It ran every
stage: synthesis, the base flow, the ECO round, the area pass and its ECO passes, the hand-off
views, sign-off and the own checks.

The work was stopped once, in the area pass's first route. ``make signoff`` then went on from a
second clean clone, of main at 3212d00, with its ``build`` linked to the same folder, from 08:35:41
UTC. The commits after b19903f add the stage digests, a probe and records, and no stage input:
``make -n`` with a copy of the folder's signature files left every signature unchanged, so the
base stages and the ECO round were kept and the area pass restarted whole. The base stages and the
ECO round were thus built at b19903f, and the area pass, the hand-off views, sign-off, the own
checks, the probes and the release run at 3212d00.

How the stages were compared
----------------------------

runs/r18c_checksums.txt holds the plain SHA-256 of r18c's stage results. Two kinds of bytes
differ between two builds of one commit without any change to the layout:

- the checkout's path, which the synthesized netlist keeps in its ``src`` attributes and every
  database keeps in the names of the RTL source files (23 strings, each with a four-byte length in
  front; r18c's base stages were synthesized in a checkout at another path than this one), and
- the time of writing in each GDS's BGNLIB and BGNSTR records.

flow/stage_digest.py (``make -C flow stage-digests``) sums each result with those bytes left
out and everything else as it is. runs/r18c_stage_digests.txt holds its digests of r18c's build
folder, which was kept; the rebuild's were made the same way with its own checkout path. DEF files
and the final netlists hold neither, so their digests equal the plain SHA-256. A GDS digest counts
every shape, so equal digests stand in for a KLayout XOR with no difference; ``strmxor`` on
r18c's ECO and area GDS found differences on 22 layers in 9.4 minutes (exit 1), as a check that
the XOR would have seen a change. The probe ``stage-digest`` (tests/cases) shows that a changed
date keeps the digest, a changed coordinate changes it, and a cut GDS or a wrong length in a
database is refused.

Comparison
----------

=========================== ======================= =====================================
Result                      Compared                Rebuild against r18c
=========================== ======================= =====================================
base/1_2_yosys.v            path left out           equal
base/1_synth.odb            path left out           equal
base/2_floorplan.odb        path left out           equal
base/3_place.odb            path left out           equal
base/4_cts.odb              path left out           equal
base/5_1_grt.odb            path left out           differs (pin-access id lists, below)
base/5_route.odb            path left out           equal
base/6_final.odb            path left out           equal
base/6_final.v, 6_final.def as they are             equal (plain SHA-256 as in r18c's list)
base/6_final.gds            dates left out          equal
eco/6_final.odb             path left out           equal
eco/6_final.v, 6_final.def  as they are             equal (plain SHA-256 as in r18c's list)
eco/6_final.gds             dates left out          equal
area/6_final.odb            path left out           equal
area/6_final.v, 6_final.def as they are             equal (plain SHA-256 as in r18c's list)
area/6_final.gds            dates left out          equal
=========================== ======================= =====================================

The base stages
---------------

The base flow ran from 02:10:48 to 05:26:34 (3 h 15 min 46 s); its detailed route took 1 h 59 min
at a peak of 39.9 GB (r17's took 1 h 36 min from the same global route, at 40.2 GB; the router's
CPU time per iteration was also about a fifth higher, so the machine was slower, not the work
larger). Every base result but one equals r18c's with the checkout path left out: the netlist,
the synthesized, floorplanned, placed, clock-tree and routed databases, the final database, its
netlist, DEF and GDS.

The global-route database (5_1_grt.odb) differs, and the route that reads it does not. Its log
equals r17's line for line but for paths and run times (the same overflow, wire length, repairs
and slack), and its DEF, every net's route guides and every instance pin's preferred access points
(all 284,777) read back equal. The differing bytes, as far as they were walked (to byte 44.2 M of
91.4 M), are lists of instance-pin ids inside the pin-access data that hold the same members in
both files, with one member entered once more or once less: five lists of three equal entries in
r18c's file stand as one entry in the rebuild's, and five lists of 3,094 to 3,408 entries hold one
entry more in the rebuild's. The global-route step reruns pin access for the instances that each
incremental repair touches, on 8 threads, and the likely cause is the order in which those
threads entered pins into the shared lists; a second global route from the same input, which
would show it, was not run, since nothing that routes ran beside the rebuild. Either way it is
OpenROAD's bookkeeping, not a project input: the detailed route (5_route.odb) equals r18c's, so
nothing after it depends on the difference, and no project file was changed for it.

The ECO round
-------------

The ECO round ran from 05:26:34 to 06:58:31 (1 h 32 min; r18's took about 65 minutes). Its
logs repeat r18's: pass 1 made the same edits (its log equals r18's but for paths and times), its
first route attempt stopped with DRT-1231 and released 5 nets, the second routed; pass 2 routed at
the first attempt, and pass 3 found the view passing. The round's final database, netlist, DEF and
GDS equal r18c's (eco variant) with the checkout path and the dates left out.

The area pass
-------------

The area pass ran from 08:35:41 to 10:24:50 (1 h 49 min). Its edit step's log equals r18c's but
for paths and times (1,069 hold buffers removed, 22 removals undone, 3,568 cells made smaller),
and its route gave r18c's violation counts by iteration (34,456, 2,493, 1,274, 33, 3, 3, 0). Timing
pass 2 followed r18c's too: its first route attempt stopped with DRT-1231 and the second routed
(2,564, 73, 19, 0), and pass 3 found the view passing. The final database, its netlist, DEF and
GDS equal r18c's with the checkout path and the dates left out.

Stage times
-----------

From the logs of the rebuild's build folder: each step's end is its log's last write, its elapsed
time the wall time from the end of the step before, and its peak memory the largest that the
flow's step logs give (n/a where the step's script writes none). The run started at 02:10:47 UTC. The machine's used memory, sampled every 30 s, peaked at
39.8 GB at 04:27:53, in the base route.

====================== ============================== ========= ========== ============
Group                  Step                           Ended     Elapsed    Peak (GB)
====================== ============================== ========= ========== ============
base                   synthesis (1_1, 1_2, 1_synth)  02:13:58  3:11       0.9
base                   floorplan (2_1 to 2_4)         02:15:27  1:29       1.1
base                   placement (3_1 to 3_5)         02:27:13  11:46      2.0
base                   clock tree (4_1)               02:50:28  23:15      2.2
base                   global route (5_1)             03:22:01  31:33      3.2
base                   detailed route (5_2)           05:21:12  1:59:11    39.9
base                   fill, report, GDS              05:26:34  5:22       3.7
ECO round              pass 1 edits                   05:34:53  8:19       n/a
ECO round              pass 1 route, attempt 1        05:48:13  13:20      n/a
ECO round              pass 1 route, attempt 2        06:12:47  24:34      n/a
ECO round              pass 1 report                  06:17:59  5:05       3.7
ECO round              pass 2 edits                   06:25:41  7:42       n/a
ECO round              pass 2 route                   06:50:22  24:41      n/a
ECO round              pass 2 report                  06:55:23  4:51       3.6
ECO round              pass 3 (view passes), GDS      06:58:31  3:08       0.9
area pass              edits                          08:51:29  15:48      n/a
area pass              route                          09:32:28  40:59      n/a
area pass              report                         09:37:13  4:45       3.6
area pass              timing pass 2 edits            09:40:35  3:22       n/a
area pass              pass 2 route, attempt 1        09:52:29  11:54      n/a
area pass              pass 2 route, attempt 2        10:18:56  26:27      n/a
area pass              pass 2 report                  10:22:43  3:47       3.6
area pass              pass 3 (view passes), GDS      10:24:50  2:07       0.9
sign-off               hand-off views                 10:26:17  1:27       n/a
sign-off               ``signoff run`` (-j 8)         11:00:11  33:54      n/a
sign-off               own checks                     11:10:32  10:21      n/a
====================== ============================== ========= ========== ============

Base 3 h 15 min 47 s, ECO round 1 h 31 min 57 s, area pass 1 h 49 min 9 s and sign-off with the
own checks 45 min 42 s: 7 h 22 min 35 s of work. The first area pass, from 06:58:31 until the stop
in its route, is not counted. The area pass's first edit step began at 08:35:41; its rows count
from there, and the machine's used memory peaked at 40.6 GB at 10:07:22, in pass 2's second route.

Sign-off
--------

``make signoff`` ended with every item passing: the hand-off views, ``signoff run`` (SIGNOFF PASS,
29 items passed; frozen, antenna, levels, faults and record not applicable) and the own checks
``xcheck``, ``check-floorplan``, ``gatesim-scan``, ``gatesim-x``, ``gatesim-mbist``, ``lockstep``,
``check-final`` and ``handoff-check``. Its ``--record`` rewrote runs/signoff.csv with the same 22
figures, so the file is unchanged. The hand-off views that it built (LEF, Liberty at SS and FF)
equal the committed ones byte for byte, the worst setup and hold paths of the clk group equal
runs/r18c_worst_paths.txt line for line, and the VDD drop map drawn from its extraction equals
runs/images/r18c_ir_vdd.png.

================================== =========================== =============================
Figure (sign-off)                  r18c                        rebuild
================================== =========================== =============================
setup, SS (func, capture, mbist)   +6.2 ps                     +6.191 ps
hold, FF                           +4.9 ps                     +4.877 ps
worst data slew, SS                0.2993 ns at place11951/Y   0.299321 ns at place11951/Y
clock slew, TT                     35.3 ps                     35.304 ps
port skew, SS                      45.0 ps                     44.99 ps
IR drop, VSS                       1.43%                       1.426%
utilization (check-final)          55.7%                       55.73%
================================== =========================== =============================

The two figures with the least headroom stand as in r18c: the worst data slew is 0.7 ps under the
0.3 ns limit at ``place11951/Y``, and hold at FF is +4.9 ps. Both pass, so no pending row was
added. The slew check that let the area pass leave that pin so close reads the loads' slew and not
the driver's own output pin, a defect of the area pass that is left to the next run's flow.

Probes and release run
----------------------

In the same checkout and build folder, ``make probe-checks`` ran from 11:13 to 11:25 and every one
of its 13 probes rejected its bad input (scan, x-netlist, x-rtl, x-tdo, x-walk, mbist, lockstep,
final, floorplan, eco-drc, mode-view, area-table and stage-digest; exit 0). Beside it,
``signoff run signoff/ccc.toml --release --out build/signoff/release`` ran from 11:13 to 11:42 and
gave SIGNOFF PASS, 30 items passed (frozen, antenna, levels and faults not applicable), with
``record`` comparing its 24 figures with runs/signoff.csv and ``rebuilt`` the hand-off Liberty
with the committed views; its report marks the run as a release. ``make integration`` on the
rebuild's sign-off run wrote doc/integration_figures.rst unchanged, and the routed-layout and
floorplan pictures drawn from its final database equal runs/images/r18c_final_routing.png and
r18c_floorplan.png, so none of them was renewed.

Release 1.1 is therefore commit 3212d00 (its stage inputs are b19903f's). The one difference from
r18c's build folder is the global-route database's pin-access lists, which no later stage carries.
