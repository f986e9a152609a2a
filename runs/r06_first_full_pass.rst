r06: first full pass to GDS and sign-off in every mode
======================================================

The RTL of commit fd50e7b (the r04 netlist, 8 miss entries) went through the whole flow on 8
threads: placement, the clock trees with the clock-gate split, global and detailed routing, fill
and the GDS, and then ``signoff run`` in all four modes with ``--record``. The flow was that of
commit 7afb9b9 with one difference: the clock-gate split ran without the enable repair that
7afb9b9 adds after it. The RTL then changed (the TC-stage timing work and the flush fix), so this
run judges the layout flow and lists the misses, and r07 carries the new RTL.

.. image:: images/r06_final_routing.png
   :width: 600

Clock trees
-----------

Before the tree, ``clock.tcl`` cloned every clock gate that drives more than 24 flops into copies
that each drive one compact group (85 gates, 370 copies). Latency at the register clock pins
after the tree, with the SRAM clock pins on their own taps of the register tree:

=============================== ======= ======================== ========
Branch                          Sinks   Slow min / mean / max    Spread
=============================== ======= ======================== ========
clk, ungated                    2,308   451 / 463 / 488          36.5
clk, behind the clock gates     9,798   407 / 463 / 491          83.7
ring domain, through the mux    128     442 / 445 / 477          35.1
SRAM clock pins                 13      406 / 420 / 429          23.1
tck                             162     162 / 179 / 188          26.6
=============================== ======= ======================== ========

Each SRAM clock pin came 31 to 54 ps ahead of the 460 ps mean flop arrival, against the planned
40 ps (r05: three west SRAMs were up to 42 ps late). The gated branches spread 84 ps, half of
r05's 170 ps.

The tree opened at -641.5 ps. The worst paths ended at the enables of the copied gates: each
enable net now drove up to five gates across the block from a cell sized for one (an INVx1 with a
931 ps slew). Setup repair brought it to -99.7 ps. Hold repair added 8,006 buffers (583.6 um2,
5.06% of standard-cell area) and stopped at its cap (RSZ-0060) with hold at -52.4 ps. The repair
at global route then closed hold (+10.0 ps in the flow's view).

A trial from the same placed database (r06y, not continued) copied gates at 12 flops each,
resized them to ICGx2 in LVT, and repaired the enables before the tree. It opened at -383.2 ps, but
the gated branches spread 132 ps, so the committed flow keeps 24 flops and the original size, with
the enable repair.

Routing
-------

=============================== ===========================================================
Stage                           Result
=============================== ===========================================================
global route                    no overflow, 797,479 um; setup -92.7 ps, hold +10.0 ps
                                after its repair (19 minutes); no antenna violation
detailed route                  0 violations after 28,130 at the first pass; 650,754 um,
                                897,663 vias; wires on M2 to M7 only; 2 h 01 min, 35 GB peak
fill, final report, GDS         clean (``6_final.gds``)
=============================== ===========================================================

Sign-off
--------

``signoff run signoff/ccc.toml -D work=build/r06 --record`` (26 minutes on 8 threads) ended in
SIGNOFF FAIL. Every FAIL was a pending row under which nothing failed any more: antenna,
placement, size, grid, crossings, LVS, equivalence, RTL match, parasitics, corners, macros,
routing, DRC, SDC, constrained, exceptions and record all passed. What stayed open::

    OPEN  slack        setup/func/SS: -0.066825 ns, u_core.u_merger.in_event[48]$_DFF_P_/QN to
                       u_core.u_merger.window_entry[2].u_entry_gate.u_icg/ENA;
                       165 of 26581 endpoints miss, by 5.333 ns in all (capture and mbist alike)
    OPEN  clocks       slew/func/TT: 217.66 ps (at most 60),
                       u_core.g_bank[5].u_buffer.g_entry[3].data[25]$_DFF_P_/CLK; 26 of 12396 pins over
    OPEN  electrical   slew/func/SS: 208 pins over; worst ...g_entry[3].data[71]$_DFF_P_/SE
                       0.3972 ns (at most 0.32); port_buffers: 9 ports meet logic with no buffer
    OPEN  gatesim      test=tap fails on both netlists: the planted SRAM faults were not found
    OPEN  structure    fill_data[127] unread and not listed
    OPEN  power, ir    not run: power.workload named no bench run

Hold passed everywhere (+1.96 ps at the fast corner). The main figures (``runs/signoff.csv``):
69,495 cells after synthesis, core 48,682 um2, cells 11,636 um2, 650,750 um of wire, clock
latency 411 ps, skew 114 ps, port skew 49 ps.

Own checks on the final netlist and database, from commit 7afb9b9's scripts:

=============================== ===========================================================
Check                           Result
=============================== ===========================================================
scan shift (``gatesim-scan``)   pass; 16 chains of 763 and 764 flops, 1,528 shifts, no
                                wrong or unknown bit
four-state (``gatesim-x``)      pass; 3,221 checks of control outputs, none unknown
TAP-driven MBIST                pass; all 13 macros pass, and with a stuck cell in
(``gatesim-mbist``)             u_bank_ram_5 only macro 9 fails, at address 200
``check-final``                 utilization FAIL 56.0% (54 +/- 2); aspect 1.332, SLVT 8.0%,
                                hold buffers 5.49% of cell area, 16 chains within one flop,
                                pins, routing layers all pass
=============================== ===========================================================

Causes and fixes
----------------

- Setup: the worst path is the merger window's clock-gate enable, behind its gate's early clock;
  most of the 165 endpoints are the TC-stage and update-loop groups of r04. The RTL since
  fd50e7b registers the TC writes (r07).
- Clock slew: 26 flops of one bank write-buffer entry hang on a copied ICGx1 with no buffer
  below it. Not fixed yet.
- Slew on the scan-enable pins: the flow repaired to the Liberty limit, above sign-off's
  0.32 ns. The common SDC now sets a 300 ps maximum transition.
- Port buffers: chains whose end had no port buffer from placement drove ``scan_out`` straight
  from a flop. ``scan.tcl`` now adds a buffer there.
- Gatesim: sign-off's flattened netlist prefixes the macro instance names (``u_u_tag_ram_2``), and
  the SRAM models matched a fault name only as a whole path component. The models now match it as
  the end of a component.
- Structure: ``fill_data[127]`` is the dirty bit of a filled context, which the fill clears; it is
  listed under ``[[allow]]``.
- Power and IR: ``power.workload`` now names the run ``test=workload,seed=1``, and the bump source
  points were moved onto the M9 straps of this outline (they were computed for the 16-entry die).
- Utilization: the tree, hold buffers and repair add 2.7 points to the 53.3% of placement.

The fixes above were made after this run; the gatesim, structure, power and IR groups were run
again on this database with them (below). The clock-slew and utilization misses are open.
