Run r19: the ECO and area passes' known defects fixed at their causes
=====================================================================

r18c signs off, but its record names three defects of the passes on the routed database, and its
area pass repeats much of the ECO pass's code. r19 fixes each where it arises. We ran the edit steps
again on r18c's databases, old and new scripts on the same input, and the final check on r18c's base
and final databases. No route was run: a detailed route of this block needs about 37 GB, and the
machine's release rebuild held that memory while the work was done.

The tree's non-default rule in the ECO route
--------------------------------------------

The tree builder gives the upper nets of each of its 628 trees a rule of their own
(``CTS_NDR_0`` to ``CTS_NDR_627``): double spacing at the default width on every layer (36 nm on
M1 to M3, 48 nm on M4 and M5, 64 nm on M6 and M7). In r18c's base databases 1,273 nets carry it,
the same names in ``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb``:

================================================ =====
Net under the rule                               Nets
================================================ =====
root net below each tree's root buffer             628
output of a clock gate into its tree               624
nets one or two levels further down                 10
nets between the root's delay buffers                7
``clk``, ``clk_regs``, ``ring_clock``, ``tck``       4
================================================ =====

No leaf net carries it, and 367 other nets with only tree buffers as loads do not, so the set is the
tree builder's choice and cannot be told from the final database alone. The ECO route took the rule
off every net before it routed, and the saved database kept it off: r18c's ECO and area databases
hold the 628 rules with no net under any of them. With the rule off, rerouted signal wires could
come to the minimum spacing beside the trunks, and r18c's clock latency rose 15 ps at SS with no
clock cell changed (record of run r18c).

The rule had been taken off because r16's copy, routed with the rule kept on the old wires, left
2,191 of its 2,585 markers after iteration 1 between nearly every net under the rule and the rails
at its own BUFx12 and ICG pins, while the router's check of the same database before the route
found none of that kind, and on r14's copy their count grew with each retry in one session. We
read this as the router mishandling a net under the rule whose wires it keeps, at the net's own
pins; the base route, which draws those nets from their global routes, ended clean. The router's
source is not on this machine, so that reading is not confirmed.

The fix (flow/eco_route.tcl): the rule stays on every net, and every net under it loses its wires
before the route, as the nets released after DRT-1231 do, so that the router draws all 1,273 again
from their global routes under the rule. A copy of a tree buffer made by a pass gives its new net
the rule of the net that it copies (none of pass 1's copies needed one). ``check-final`` gains the
verdict ``clock_rules``: every net that the tree stage's database (``CCC_TREE_ODB``, by default the
base run's ``4_cts.odb``) puts under a rule must carry the same rule.

.. list-table:: ``make -C flow check-final`` with r18c's tree database
   :header-rows: 1

   * - Database checked
     - ``clock_rules``
   * - r18c's final database (``area/6_final.odb``)
     - ``FAIL 0 of 1273 tree nets keep their rule, 1273 without it clk_regs ...``
   * - r18c's base route (``base/6_final.odb``)
     - ``pass 1273 of 1273 tree nets keep their rule``
   * - r18c's base route, tree database path missing
     - ``FAIL no tree database /nonexistent/4_cts.odb``
   * - r18c's base route, tree database cut to its first 10 MB
     - the reader stops with signal 11 after ``clock_rules: reading ...``, exit 2

Every other verdict on the final database passed; on the base route utilization failed (56.2%),
as r18's record found. A final database that is missing stops the check with ORD-0007. The probe
``tree-rule`` (tests/cases) takes the rule off ``clk`` in a final database.

In pass 1's new edit database (below) all 1,273 nets keep their rule and their wires, and each
has the global route guides (two at the least) that the route step draws it from.

What is not tested. No route ran with the rule kept. It is not known that the router draws the
1,273 nets again clean in an ECO route, nor how long that takes (they are long nets, and r18c's area
route of 6,122 nets took 22 minutes), nor how far the trunks' new wires move the clock arrivals,
which a pass's view reads only in the next pass. A repair of antennas in the same session routes
again with those nets' wires in place, the state that r16 met; no ECO route has needed one so far.

Slew at a driver's own output pin
---------------------------------

The area pass judged slew at the pins that a cell drives and at the pins that those cells drive,
never at a cell's output pin. ``place11951`` became a BUFx4f there, and sign-off read 0.2993 ns at
``place11951/Y`` against 0.3 ns. The ECO slew step took its pins from the timer's report, which
lists output pins too, but skipped every pin that was not an input. Now the area pass reads each
cell's output pins and the output pins of the cells that it drives besides their loads, for the
smaller sizes and for hold buffer removals alike, and a driver over the limit puts every load of
its net under the ECO pass's repeater.

The data slew step and the tree
-------------------------------

The step took every pin over 275 ps that was not a clock sink as data, so the inputs of tree
buffers counted, and in r18's pass 1 it moved ``clkbuf_4_2__f_clk``, which cost 74 ps of clock
arrival after the route (record of run r18c). A pin now belongs to the tree when the timer carries
a clock through it (``sta::is_clock``) or its database net is a clock net, and the step leaves it
alone. The view counts such pins on their own (``tree_slew_pins``) and does not pass while any is
over 300 ps. On r18c's base there are 11, all loads of ``clknet_4_2__leaf_clk`` (365.8 ps at
``clkbuf_leaf_132_clk/A``), so the round can no longer close that class itself: it must be fixed
in the tree stage. Sign-off counts these pins under data slew (review row C27), so a round on this
base would now end with them over the limit.

One library for both passes
---------------------------

area.tcl repeated eco.tcl's snapshot of cells and net pins, its filler search, its legalisation in
the fillers' gaps and its release of touched nets. flow/edit_lib.tcl now holds each once, and both
passes call it; the area pass thereby gains the wider filler windows that the ECO pass uses when a
cell finds no gap. The file is in both passes' stage signatures. ``duplicates`` on flow/ no longer
lists the pair (it was the longest, area.tcl 385 to 405 against eco.tcl 253 to 273).

The edit steps, old and new
---------------------------

Each step ran alone in its own work folder on copies of r18c's databases, at four threads, with
its OOM score raised: ECO pass 1 on ``base/6_final.odb`` and the area pass on ``eco/6_final.odb``,
each with main's scripts (3212d00), with the library alone (32cef06) and with all four fixes
(590ec2d). Main's two runs print the same pass lines as r18c's logs.

.. list-table:: Edit steps on r18c's databases
   :header-rows: 1

   * - Step
     - Main (3212d00)
     - Library alone (32cef06)
     - All fixes (590ec2d)
   * - ECO pass 1, view of the input
     - setup -45.47, hold -12.72 ps; 78 data slew pins
     - equal
     - 67 data and 11 tree slew pins, the rest equal
   * - ECO pass 1, edits
     - 1 port register, 2 clock copies, 35 repeaters and ``clkbuf_4_2__f_clk`` moved, 125 Vt
       swaps, 283 hold buffers; setup +25.13, hold -2.58 ps; 640 nets (11 clock) to route
     - edit database equal byte for byte, the same 640 nets
     - the move left out, the rest equal; setup +25.13, hold -2.58 ps; 638 nets (9 clock)
   * - Area pass, edits
     - 1,069 hold buffers out, 22 undone; 3,568 smaller cells (175.86 um2); setup +16.34, hold
       +8.48 ps; 6,122 nets to route
     - edit database equal byte for byte, the same 6,122 nets
     - ``place11951`` BUFx6f instead of BUFx4f, the rest equal: 3,568 smaller cells (175.83 um2);
       setup +16.34, hold +8.48 ps; the same 6,122 nets
   * - Time (ECO pass 1, area pass), peak memory
     - 12 and 20 min; 4.2 GB (area)
     - 12 and 20 min; 4.3 GB (area)
     - 10 and 20 min; 4.0 and 4.3 GB

With the library alone only two log lines changed their words (the filler and net counts are
stated as in the ECO pass), and the written SDC lists the two SRAM derate lines in another order.

In ECO pass 1 the fixes changed the following. The eleven tree pins over 275 ps are left with a
line each (``data slew at clkbuf_leaf_132_clk/A (365.8 ps) left: a pin of the clock network``), so
``clkbuf_4_2__f_clk`` stays where it is and its two nets (``clknet_3_1_0_clk``,
``clknet_4_2__leaf_clk``) are not routed again. The repeaters after it take the next number, one
lower (``eco_data_slew_29`` to ``_38``). Three drivers were over 275 ps at their own output
(``_093162_/Y`` 278.8, ``_073618_/Y`` 275.9, ``_093230_/Y`` 275.5 ps); their nets already had every
load over, so they got the same repeaters as before, and two of them swapped numbers. No net that
pass 1 touches carries the tree's rule.

In the area pass the fixes changed one cell. ``place11951``, the buffer that read 0.2993 ns at
sign-off, stays a BUFx6f instead of becoming a BUFx4f, since with the smaller size its own output,
or an output of a cell that it drives, went over 275 ps; the filler beside it is a DECAPx1 instead
of a DECAPx2 for the wider cell. The pass's view after its edits counted one data pin over 300 ps
with main's scripts and counts none now. The hold buffer removals, which read the drivers' output
pins too, are unchanged (1,069 out, 22 undone). The edit databases were compared as text dumps of
every cell (master, place, status) and every net (pins, signal type, rule, wire or none).

What was not run
----------------

- No detailed route, global route or sign-off. The fix of the route is untested, as said above.
- No ECO pass after pass 1 and no area pass on a database made by the new scripts.
- ``make probe-checks`` as a whole. The probes ``final`` (on r18c's final database) and
  ``tree-rule`` (on r18c's base route, whose nets carry the rule) were run alone and both rejected
  their bad input: ``north_edge FAIL 487 pins, 488 expected`` (and ``clock_rules FAIL 0 of
  1273``), and ``clock_rules FAIL 1272 of 1273 tree nets keep their rule, 1 without it clk``.
