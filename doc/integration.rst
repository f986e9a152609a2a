Frigate-CCC integration notes
=============================

Frigate-CCC is delivered as one hard block, ``ccc``, in ASAP7. It has a single supply pair (VDD,
VSS), no level shifters and no isolation. These notes give what chip integration needs to place,
feed, clock, constrain and test the block. The views below are built by make from the repository. Port behaviour is in the interface specification and the
design in the specification.

Views
-----

``make handoff`` builds every view from the final database into ``build/flow/handoff`` (WORK
selects another run), and ``make handoff-check`` reads each one back with the tools.

===================== ====================================================================
View                  Content
===================== ====================================================================
``ccc.gds``           the block's layout with fill, 13 fakeram macros as black boxes
``ccc.lef``           abstract: outline, signal pins on M5, obstructions on M1 to M7, VDD
                      and VSS pins on the M8 and M9 straps
``ccc_ss.lib``,       timing models in func mode at the slow and fast corners, each written
``ccc_ff.lib``        in a session of its own from the routed database and its parasitics,
                      so that port timing includes the clock tree's latency
``ccc.v``             the final netlist, scan inserted
``ccc_physical.v``    the same with tap, decap and fill cells, for chip-level LVS
``ccc_max.spef``,     parasitics of the routed block (one extraction, see below)
``ccc_min.spef``
``sdc/``              one file per mode (``func.sdc``, ``shift.sdc``, ``capture.sdc``,
                      ``mbist.sdc``), all sourcing ``ccc.tcl``
``ccc_scan.def``,     the scan chains as a DEF SCANCHAINS section and as a table: ports,
``ccc_scan.txt``      length, flops in shift order, lockup latches and inversions
===================== ====================================================================

ASAP7 has one set of extraction rules, so the maximum and minimum RC views are the same
extraction under two names. The timing models are written from the func SDC with every
``set_driving_cell`` removed, since the chip-level tools add their own driver and the arcs
would otherwise count it twice. The reference copies of the LEF and both Liberty files are
kept under ``handoff/`` in the repository, and sign-off holds them to the views just built.

Every figure that rests on the SRAM macros is an estimate, because the fakeram views have a typical
corner only. Their delays carry a 10% derate in every mode.

Measured figures
----------------

The clock latencies, supply currents, static drop and bump feed points of the routed block are kept
in Frigate-CCC integration figures. ``make integration`` generates that document from the final
database and a sign-off run (``CCC_SIGNOFF=build/signoff/NAME``, with ``CCC_CHECK_ODB`` for another
database), and its first line names both. It times each corner in a session of its own with the
sign-off parasitics and the func constraints, and stops without writing when an input is missing or
an interface reaches no register. We regenerate it after each sign-off run rather than edit it.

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

The block expects flip-chip bumps in an array centred on the die, VDD and VSS alternating like a
checkerboard, with pads taken as 16 um square. The array, its first bump centre, and the feed
points, bump count and pitch of each rail are given in Frigate-CCC integration figures (Bump feed
points). Each bump column has three VDD and VSS pairs of 1.6 um straps on M9, 4 um apart within a
pair and 8 um from pair to pair, centred on the column, so that two straps of each supply lie
under every pad. M8 has a pair every 12.5 um. The grid below is the block's own (M7 straps at
12.5 um, M5 and M6 straps at 5.4 um, M1 and M2 rails, and M5 straps over every SRAM down to its M4
supply rails). The LEF gives the M8 and M9 straps as the supply pins.

The static drop inside the block is held to 2.4% per rail at the power of the workload's
sustained window, hits and fills at the rated one event per cycle (3% at 1.25 times). The chip's bump and package drop comes on top of it. The
current that each rail carries at that power and at 1.25 times it, and the drop that sign-off
measured, are in Frigate-CCC integration figures (Supply current and static drop).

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

The insertion delay of each clock at its registers and at the SRAM clock pins is given for SS, TT
and FF in Frigate-CCC integration figures (Clock insertion delay).

Constraints
-----------

The SDCs are in ps and fF. They source the sign-off package's ``sdc.tcl`` and give every port
budget from the mean clock arrival at the registers (``at_mean_arrival``), so after the chip's
clock tree is built they must be read again with ``::clock_tree_built`` set. The latency and skew
of each interface's port registers, which the chip's budgets should allow for, are in Frigate-CCC
integration figures (Port register clock latency).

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
