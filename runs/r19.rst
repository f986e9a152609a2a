Run r19: the flow's known defects fixed at their causes
=======================================================

Release 1.1 signs off, but its database carries seven known defects of the flow and the RTL, each
patched downstream until now. r19 fixes each where it arises and builds the block again from
synthesis, in a clean clone with its ``build`` linked to a new, empty folder
(/var/cache/ccc-build/r19). The ECO and area pass fixes are recorded in runs/r19_eco_fixes.rst
and the CD select in runs/r19_select.rst; this record gives the rest, the placed figures and where
the run stands.

========================================== ================================================ ======================
Defect                                     Fix                                              Shown by
========================================== ================================================ ======================
flow SDC: no setup uncertainty on the      both values set on the pins                      written stage SDCs,
SRAM clock pins                                                                             placed timing (below)
ECO route drops the tree's rule            rule kept, tree nets drawn again under it        ``check-final``
                                                                                            ``clock_rules``; route
                                                                                            not yet run
slew checks read the loads only            the driver's own output pin read too             edit steps on r18c
ECO data slew step moves tree buffers      clock network left out, by the timer and the     edit steps on r18c
                                           database's signal type
area pass repeats the ECO pass's code      one library, flow/edit_lib.tcl                   edit steps give the
                                                                                            same databases
late stall into every pipeline enable      stall registered one cycle early in 33 copies    ``make prove-stall``,
                                                                                            bench, placement
128-bit select mapped by input order       registered take flags, AND-OR select             synthesis in three
                                                                                            orders
========================================== ================================================ ======================

Flow SDC
--------

The flow branch of the SDC set 18 ps of hold uncertainty on the 13 SRAM clock pins. A pin's
uncertainty replaces its clock's, so the pins kept no setup value, and every stage SDC that the
flow writes and reads again (``1_synth.sdc`` to ``6_final.sdc``) timed the SRAM inputs with none of
the clock's 32 ps. We loaded r18c's placed database with each SDC written and read back as the
flow does; the path into ``u_bank_ram_1.u_mem/wd_in[40]`` read::

    r18c's SDC:  (no clock uncertainty line)       222.95   slack (MET)
    r19's SDC:   -32.00 1034.67   clock uncertainty  190.95   slack (MET)

The flow branch now sets the setup value on the pins beside the hold value. r19's own
``3_place.sdc`` holds ``set_clock_uncertainty -setup 32.0001`` on all 13 pins (r18c's on none), and
the same path at r19's placement carries the ``-32.00`` line. The flow_sdc row stays in
signoff/pending until r19's routed base database times those paths as sign-off does.

The stall
---------

r18c's worst setup path (runs/r18c_worst_paths.txt) started at a write buffer's
``nearly_full_q`` and reached the combinational stall after three gates (0.76 ns); the stall, as
``advance``, enabled every pipeline register (about 2,300 pins in synthesis) through a six-level
placement buffer tree of 575 ps, and the path ended at ``cr_payload[64]`` with +6.2 ps.

The stall is now registered one cycle early from the next state of the flops that decide it (the
write buffers, the rate port and the request FIFO give their next flags), in 33 copies, one for
each group of enables and each 32-bit quarter of the six 128-bit registers (61 to 126 pins each in
synthesis). Each copy has a process of its own with the keep attribute, since synthesis merges
equal flops otherwise. ``make prove-stall`` proves by induction that every slice's enable equals
the stall of the specification's table in every cycle after a reset, with scan_en low, and rejects
an RTL copy with one wrong next-state term; the bench gives the same figures and cycle counts in
all 12 runs.

The first form put every part of the stall into the copies' inputs, and r19's first placement
(RTL 0419bca, in this build folder) read -178.8 ps and -10.404 ns: the bank stall of the op
entering CR needs its way from the tag lookup, so the copies' D pins ended the longest path
(``tc_carried`` through the tag compare and ``lookup_way`` to 33 copies across the die). Three
placement trials (runs/r19_stall.rst) then moved the late parts after the copies. The bank stall
of the op that has just entered CR is registered per way with the op's read and applied by its
``cr_bank`` and ``cr_cancel``, the request FIFO stall is registered for both outcomes of the port
register and picked by the registered outcome, so ``miss_ready`` (530 ps input delay) leaves the
copies' inputs, and the next stall is formed for an advancing and a stalled pipeline and picked by
the stall last. Each late part drives one gate at the root of each slice.

To tell the changes apart, main at 3212d00 was also placed with the SDC fix alone (r17's netlist)
and with the SDC fix and the CD select, without the stall change.

================================= ========= ========= =============== ============= =========
Placement, func SS, ideal clocks  r18c      SDC only  SDC, select     r19 first     r19
(``make report-place``)                                               form
================================= ========= ========= =============== ============= =========
WNS (ps)                          -31.7     -24.3     -42.8           -178.8        -27.1
TNS (ns)                          -1.167    -0.627    -1.329          -10.404       -1.216
violating endpoints, groups       83, 8     59, 6     92, 5           354, 19       83, 9
worst group                       up_terms  up_terms  result_context  stall copies  up_terms
hold WNS (ps)                     -0.5      +2.3      -3.3            +1.9          -7.6
global placement HPWL (um)        485,994   486,326   595,819         n/a           597,569
cells after synthesis             69,787    69,787    64,972          64,932        65,293
================================= ========= ========= =============== ============= =========

The SRAM input paths count 32 ps more setup uncertainty in every column but r18c's.

The CD select costs wire. With it, global placement ends at about 596,000 um of HPWL against
486,000 um without it, in both the select-only and the r19 placement, and the SDC fix alone leaves
the HPWL as it was. Summed by driver over r18c's and r19's placed databases (a short OpenROAD script that was not
kept in the project), the growth is mostly in
placement buffers' nets (167,440 to 259,332 um, 4,717 to 5,901 nets), the read data of banks 2 to
7 (each 128-bit bus up to 5,400 um longer) and the write buffer entries' clock gate nets, which
span about twice as far (105 to 245 um each), so the entries' registers lie further apart. Why
the placer spreads them with the new select was not read. The stall change itself gains placement slack (-42.8 to -27.1 ps with the
select), and the SDC fix alone placed at -24.3 ps.

Cell count
----------

r19's synthesis gives 65,293 cells and 24,259.5 um2 (``synth_stat.txt``), against 69,787 cells
and 24,473.6 um2 for release 1.1 (r17's netlist). The CD select accounts for most of the drop
(4,556 cells against 9,362 in r17's input order); the stall copies, the registered late parts and
the mapping that moved with them add 361 cells over the select alone (64,932 with the first stall
form, 64,972 without any stall change). cell_count stays in signoff/pending.

Stage times and where the run stands
------------------------------------

r19's base stages run from a clean clone of 7722ce3 with ``build`` linked to
/var/cache/ccc-build/r19, at the flow's pinned thread counts. The folder was new and empty for the
first placement (0419bca, from 10:48 UTC); synthesis and everything after it reran by their
signatures when the RTL changed.

====================== ========= ========== ============
Step                   Ended     Elapsed    Peak (GB)
====================== ========= ========== ============
synthesis              12:24:06  2:47       0.9
floorplan              12:25:47  1:41       1.1
placement              12:37:18  11:31      2.0
clock tree             12:55:44  18:26      2.1
global route           stopped   1:04:16    n/a
====================== ========= ========== ============

After the tree r19 read +19.6 ps setup and +9.6 ps hold in the flow's view (r17: +10.9 and
+9.8 ps), with 61 clock delay cells for useful skew (r17: 30) and 3,746 hold buffers, 2.28% of
cell area (r17: 2,920, 1.84%).

Global route itself ended with no overflow, at 1,187,820 um against r17's 883,356 um (30.3% of
the resources used). Its repair then went badly::

    [INFO RSZ-0038] Inserted 1394 buffers in 746 nets.
        final |  2 | 3004 | 454 | 55 | 386 | +0.3% | -53.865 | -1759.3 | -3603.5 | 735 | u_core.u_pending.u_bypass_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 935 endpoints with hold violations.
            0 |   0 |   0 | 0 | +0.0% | -94.468 | -6139.169 | u_core.up_context[109]$_DFFE_PN_/D
          800 |   0 | 129 | 0 | +0.4% | -57.648 |  -775.911 | u_core.up_context[109]$_DFFE_PN_/D

Setup was left at -53.9 ps (TNS -1.76 ns) against r17's -10.1 ps (TNS -0.112 ns), and hold repair
had stopped gaining at -57.6 ps, so the run was stopped at 14:00 in that repair. 5_1_grt.odb was
not written, and the stage reruns from its signature. Nothing was routed.

The CD select's extra wire is the first suspect: the hold misses end at ``up_context``, the
select's own registers, and the wire grew 34% from r17's global route, as the placement's HPWL
did. The global-route paths were not read. Before r19 goes on, the select must be read on its
placed and routed wire and made shorter or taken back, and the run judged again at placement and
global route; the detailed route, the ECO round (whose rule-keeping route has never run), the
area pass and sign-off have not run, so release 1.2 is not stated.
