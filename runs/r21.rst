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
