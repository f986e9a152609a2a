r05: clock tree and global route on the r02 database
====================================================

The clock-tree and routing stages were tried on a copy of the r02 placed database (-376 ps, 16
entries), on 4 threads, to find the faults of the stages before the timing-fixed netlist reaches
them. Setup repair was off in this trial (``CCC_SETUP_REPAIR=0``), since it cannot close on that
database. Detailed routing, the final stage, the GDS and the ECO stage were not run.

Clock latency at the register clock pins (ps, slow corner, min / mean / max):

=============================== ======= ==================
Branch                          Sinks   Latency
=============================== ======= ==================
clk, ungated                    3,038   492 / 505 / 549
clk, behind the 84 clock gates  9,883   412 / 508 / 582
ring domain, through the mux    130     503 / 507 / 531
SRAM clock pins                 13      448 / 485 / 546
tck                             162     205 / 207 / 217
=============================== ======= ==================

================================== =========== ========== ==========
Stage                              Setup WNS   Hold WNS   Overflow
================================== =========== ========== ==========
placed (r02)                       -376        n/a        n/a
after the tree and SRAM hookup     -660.2      -103.9     n/a
after hold repair                  -660.2      -77.9      n/a
global route, no repair            -716.5      -90.1      0
================================== =========== ========== ==========

Hold repair added 8,610 buffers (627.7 um2, 5.1% of standard-cell area) and stopped at its cap
(RSZ-0060). Global routing used 32.7% of M2, 30.1% of M3, 20.9% of M4, 9.9% of M5, 16.2% of M6
and 1.8% of M7, 819,817 um of wire, with no overflow.

Diagnosis
---------

- The gated branches spread 170 ps. The ICGx1 clock gates drive up to 323 sinks each and the tree
  builder clusters them four at a time over up to 168 um. Most hold misses are scan paths between
  flops behind different gates, and the early gate clocks (about 247 ps against 505 at the flops)
  take time from the gate enables, which were the worst setup endpoints after the tree.
- The tree is 13 buffers deep, about 505 ps at the slow corner, with five balancing buffers at the
  root.
- Ten of the 13 SRAMs are clocked 9 to 56 ps ahead of the mean flop arrival as planned (40 ps);
  three on the west side come 39 to 42 ps late, because no early point of the ungated tree lies
  near them.

Next: split or resize the large clock gates and cluster the gated sinks by gate, feed the west
SRAMs from higher in the tree, and then run the stages on the timing-fixed netlist.
