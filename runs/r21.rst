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
