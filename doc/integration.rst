Frigate-CCC integration notes
=============================

Frigate-CCC is delivered as one hard block, ``ccc``, in ASAP7. It has a single supply pair (VDD,
VSS), no level shifters and no isolation. These notes give what chip integration needs to place,
feed, clock, constrain and test the block. The views below are built by make from the repository. Port behaviour is in the interface specification and the
design in the specification.

Views
-----

===================== ====================================================================
View                  Content
===================== ====================================================================
GDS                   the block's layout, 13 fakeram macros as black boxes
LEF                   abstract with signal pins on M5 and power pins on M9
Liberty               timing views at the slow, typical and fast corners, one per session
Verilog netlist       the final netlist, scan inserted
SPEF                  parasitics extracted from the routed block, one file per corner
SDC                   one file per mode: ``sdc/func.sdc``, ``shift.sdc``, ``capture.sdc``,
                      ``mbist.sdc``, all sourcing ``sdc/ccc.tcl``
Scan-chain definition ``ccc_scan.def``, a DEF SCANCHAINS section
===================== ====================================================================

Every figure that rests on the SRAM macros is an estimate, because the fakeram views have a typical
corner only. Their delays carry a 10% derate in every mode.

Outline and pins
----------------

The die is 258.984 x 195.48 um with the core inset by 2.16 um on every side. All signal pins are on
M5, on the die edge.

- North edge, west to east: the event, rate, miss request and fill streams, 488 pins at a 0.52 um
  pitch. Each stream is laid out as its valid, its data bus from bit 0 upward, and its ready. This
  is the transport engine's pin order, and it is fixed at RTL freeze.
- South edge: clocks, resets, the register ring, the TAP and the scan ports, all in the five
  channels between the SRAM pairs of the bank row (the rest of the south edge is SRAM).

=========== ====================================================================
Channel     Pins
=========== ====================================================================
1 (west)    ``scan_in[0:3]``, ``scan_out[0:3]``
2           ``scan_in[4:6]``, ``scan_out[4:6]``
3           ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:9]``, ``scan_out[7:9]``
4           ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``, ``scan_in[10:12]``,
            ``scan_out[10:12]``
5 (east)    ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_in[13:15]``,
            ``scan_out[13:15]``
=========== ====================================================================

No pins are on the west and east edges. Signals route on M1 to M7 only. M8 and M9 above the
block belong to its own grid.

Power
-----

VDD and VSS straps on M9 run north to south in pairs, one pair under each bump column. The block
expects flip-chip bumps at a 50 um pitch in a 5 x 4 array centred on the die, VDD and VSS
alternating like a checkerboard, and each bump lands on the M9 strap of its own net. The first bump
column is 31.52 um from the west die edge and the first row 24.22 um from the south edge. The grid
below M9 is the block's own (M8 and M7 straps, M5 and M6 straps, M1 and M2 rails, and M5 straps over
every SRAM down to its M4 supply rails).

The static drop inside the block is held to 3% per rail at 1.25 times the sustained hit-and-fill
workload power. The chip's bump and package drop comes on top of it.

Clocks and resets
-----------------

============ ========== =================================================================
Clock        Period     Notes
============ ========== =================================================================
``clk``      1.06667 ns core, registers and MBIST; 10 ns during scan shift
``ring_clk`` 4 ns       ring node; replaced by ``clk`` through the test clock mux in scan
``tck``      20 ns      TAP; ``tdo`` changes on the falling edge
============ ========== =================================================================

The three clocks are asynchronous to each other, and the block needs no phase relation between
them. Each reset (``rst_n``, ``ring_rst_n``, ``trst_n``) asserts asynchronously and is released
inside the block by its own synchronizer, so the chip may release it at any time. The constraints
bound each reset input and each crossing to one period of the faster clock (``set_max_delay
-ignore_clock_latency``) and take them out of hold analysis.

Constraints
-----------

The SDCs are in ps and fF. They source the sign-off package's ``sdc.tcl`` and give every port
budget from the mean clock arrival at the registers (``at_mean_arrival``), so after the chip's
clock tree is built they must be read again with ``::clock_tree_built`` set.

============================== ========================== ==========================
Ports                          Max delay (ps)             Clock
============================== ========================== ==========================
event stream, ``event_ready``  430 in and out             ``clk``
rate stream, ``rate_ready``    480 in and out             ``clk``
miss request, ``miss_ready``   530 in and out             ``clk``
fill stream, ``fill_ready``    530 in and out             ``clk``
``ring_in``, ``ring_out``      1600 (40% of ``clk`` in    ``ring_clk`` (``clk`` in
                               scan)                      scan)
``tms``, ``tdi``, ``tdo``      40% of the period          ``tck``
``scan_en``, ``scan_in``,      40% of the period          ``clk``
``scan_out``
============================== ========================== ==========================

Minimum delays are 0 on every port. Inputs are driven by BUFx2_ASAP7_75t_R and outputs load 5 fF.
Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Derates are 5% early and late on
cells and nets, and 10% on the SRAM macros.

Each mode holds three test controls by case analysis: the TAP's scan mode at
``u_tap.u_scan_mode_buf.u_buf/Y``, the memory-test collar select at
``u_mbist.u_bist_mode_buf.u_buf/Y``, and the ``scan_en`` port.

======== ========= ============= ===========
Mode     Scan mode Collar select ``scan_en``
======== ========= ============= ===========
func     0         0             0
shift    1         0             1
capture  1         0             0
mbist    0         1             0
======== ========= ============= ===========

Scan
----

The block has 16 scan chains, ordered by placement and equal in length within one flop. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop is an SDFH, which has only an
inverting output, so each flop inverts the shifted bit. Lockup latches (DLLx1) sit where a chain
passes from the ``clk`` domain to the ring domain, or between flops far apart, and do not invert.
The order, the inversions and the latches are in ``ccc_scan.def``. Shift runs at 10 ns on ``clk``
with ``scan_en`` high and the TAP's SCAN_CONFIG set. The TAP, the reset synchronizers and the level
synchronizers are not on the chains. Outside scan, ``scan_out`` carries the chain ends and should
be left unconnected or ignored.

The memory test (March C- on all 13 macros) is started and read over the TAP, as the interface
specification describes. A core reset must follow it.
