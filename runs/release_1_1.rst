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
