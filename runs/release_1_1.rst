Release 1.1: run r18c rebuilt from an empty build folder
=========================================================

Run r18c signs off (runs/r18c_area.rst), but its ``make signoff`` reused r18's build folder for
every stage before the area pass, so it did not show that the committed files alone rebuild the
signed-off database. This run is that rebuild: a clean clone of main at commit b19903f (the head
that holds r18c's flow and records), its ``build`` a link to a new, empty folder under
/var/cache, and ``make signoff`` at the flow's pinned thread count (8 for every stage, as
flow/Makefile sets it), started at 02:10:48 UTC with nothing else routing beside it. It runs every
stage: synthesis, the base flow, the ECO round, the area pass and its ECO passes, the hand-off
views, sign-off and the own checks.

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

Comparison so far
-----------------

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
area/*                      not yet written         n/a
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
area pass              edits                          07:12:24  13:53      n/a
area pass              route                          running   n/a        n/a
====================== ============================== ========= ========== ============

Base 3 h 15 min 47 s and ECO round 1 h 31 min 57 s in all.

Where the rebuild stands
------------------------

When this record was written the area pass was routing, in the build folder
/var/cache/ccc-build/rel11 of a clean checkout of b19903f. Its edit step's log equals r18c's but
for paths and times (the same 1,069 hold buffers removed and 3,568 cells made smaller), and its
route's first iterations gave the same violation counts (34,456, 2,493, 1,274). The area pass,
the hand-off views, sign-off and the own checks had not run, nor ``make probe-checks`` and the
release run, so release 1.1 is not stated. ``make signoff`` in that checkout with the same build
folder goes on from the area pass, since the stage signatures find the base stages and the ECO
round unchanged; the area pass restarts whole, because its results are written only at its end.
