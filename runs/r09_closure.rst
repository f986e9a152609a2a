r09: the frozen RTL routed, with kept collar registers, a new bump grid and smaller clock leaves
===============================================================================================

r09 took the frozen RTL through the whole flow on 8 threads, with one RTL change made after the
freeze for a reason from a report, and with the fixes below in the flow. Each change was decided
from r08's global route or r06's sign-off reports.

.. image:: images/r09_final_routing.png
   :width: 600

Changes and their causes
------------------------

Memory-test collars (RTL, commit 3383f46)
  r08 read -272.6 ps at global route, and its worst paths all ran from one set of collar
  registers in ``u_bank_ram_1`` to the compares of the east banks. Flat synthesis had merged the
  equal control and check registers of all thirteen collars into one set. The collar and check
  registers now carry ``keep``, so each collar has its own (144 register names in the r09 netlist,
  one set in r08's), placed beside its macro. Synthesis gave 68,762 cells (70,435 in r08). No
  collar path is among r09's failing endpoints at placement.

Power grid (flow/pdn.tcl, commit 0a24448)
  ``signoff run --only power,ir`` on r06 put the worst drop at 2.77% (VDD) and 2.63% (VSS) at
  50.1 mW. Re-running sign-off's own drop script on r06's database with its workload power and
  the grid rebuilt showed where the drop was: most of it was spreading from a bump's three feed
  points along one 1.6 um M9 strap.

  ================================================ ========= ============
  Grid on r06's final database, VDD                Drop      At
  ================================================ ========= ============
  r06 grid, one M9 pair a column                   2.77%     (57.0, 162.8)
  three M9 pairs a column, M8 pairs every 12.5 um  2.09%     (57.0, 162.8)
  as above with M5 and M6 at 2.7 um                1.88%     (57.0, 162.8)
  ================================================ ========= ============

  Each bump column now has three VDD and VSS pairs at an 8 um pair pitch, so two straps of each
  supply lie under every 16 um pad, and M8 has a pair every 12.5 um. Sign-off feeds each bump at
  three points on each of its two straps (pdn.tcl writes the list). The denser M5 and M6 straps
  were not taken: they gain 0.2 points for twice the lower straps' share of M5 and M6 tracks. The
  worst point in every case is a cluster of clock-tree buffers at (57, 162.8), whose drop is local
  to the M1 and M2 rails.

Clock leaves (flow/cts.mk, commit b22f58c)
  r06's clock-slew miss (217.7 ps at typical, limit 60) was read on sign-off's typical-corner
  timing: the leaf buffer's output slew was 11.8 ps, but the wire to the farthest of its 14 flops,
  42 um away, added 72.5 ps and 206 ps of slew. The leaves are now limited to 10 flops and 24 um
  (CTS_CLUSTER_SIZE, CTS_CLUSTER_DIAMETER; the tree builder had chosen 10 and 50 um itself).

Placement (func, slow corner, ideal clocks)
-------------------------------------------

WNS -74.6 ps, TNS -3.13 ns, 54% utilization, 12,860 scan flops in 16 chains of 803 and 804 with
7 lockup latches. The worst groups were ``cr_line_tag`` (-74.6, 11 endpoints), ``result_context``
(-59.6, 37), ``up_terms`` (-51.0, 42) and ``cr_cancel`` (-33.0). r08 placed the same RTL less
the collar change at -41.5 ps, so synthesis again moved the loop's cone by over 30 ps.

Clock tree
----------

371 gate copies were added at 24 flops a gate. Latency by branch (ps, from the stage log):

============== ======= ====== ====== ====== ======
Branch         Corner  Sinks  Min    Mean   Spread
============== ======= ====== ====== ====== ======
clk, ungated   slow    2,949  434.4  463.5  62.4
clk, gated     slow    9,800  396.7  459.0  101.3
clk, ring      slow    128    434.7  438.4  27.4
SRAM clocks    slow    13     409.0  425.4  77.0
tck            slow    162    246.8  268.7  42.7
============== ======= ====== ====== ====== ======

Setup repair after the tree took the worst slack from -369.0 ps to -58.7 ps (TNS -1.04 ns),
leaving the merger window's gate enables at the head: a gate is clocked ahead of its flops by its
own delay and the subtree below it. Hold repair then reached its cap of 10% of the cells
(RSZ-0060) at 7,898 buffers (575.8 um2, 4.94% of cell area) with -37.1 ps left, all on scan
inputs (the worst ``u_bank_ram_1.check_expect``, then other collar registers beside their
macros). Setup after hold repair was -62.0 ps, TNS -3.68 ns.

Each hold-buffer chain was followed to the pin that it ends on (a script over the tree-stage
database; the flow's one SDC leaves ``scan_en`` free, so shift and functional paths are repaired
together):

=================================== ======= =======
Chain ends on                       r08     r09
=================================== ======= =======
scan input of a flop (shift paths)  5,960   5,711
data input of a flop                245     118
other logic cells                   876     862
clock gate, SRAM or port            0       2
hold buffers in all                 7,974   7,898
=================================== ======= =======

The shift paths between neighbouring flops on different gated branches, whose arrivals spread by
about 100 ps, take nearly nine tenths of the buffers. The r10s trial below ordered the chains by
clock leaf after the tree.

Three trials started from r09's placement to cut the gate-enable deficit and the shift-path hold
work. None was taken.

============ ================================================ ========================================
Trial        Change                                           Result after the tree
============ ================================================ ========================================
r09b         gates split to 10 flops (929 copies)             setup repair at -117.4 ps after 380
                                                              moves (r09: -80 ps after 250); stopped
r10          gates of ICGx5 at 16 flops, and no subtree      setup -70.1 ps, TNS -4.33 ns, hold
             below any gate (``set_cts_config -skip_nets``)   -30.7 ps, 7,983 hold buffers; the tree
                                                              builder still clocked the gates early
r10s         r10, and each chain reordered after the tree so  leaf changes along the chains fell from
             that flops of one leaf follow each other         10,563 to 2,512, but setup repair stood
                                                              at -103 ps after 1,550 moves, led by
                                                              ``up_terms``: the flops' outputs now
                                                              carry longer scan wires; stopped
============ ================================================ ========================================

The chain reorder was not taken into the flow. A version that isolates the scan wire from a
critical flop's output (a buffer at the scan input) was not tried.

Global route
------------

No overflow (M2 31.9%, M3 31.3%, M4 21.0%, M5 12.8%, M6 20.5%, M7 2.9% of derated resources),
834,205 um of wire.

r11: the merge rule's sum as a prefix adder
-------------------------------------------

The gate-enable paths of the merger window start at the port register and run through the merge
rule's 24-bit count sum, whose carry out decides whether an event combines. r11 (commit 20451f9)
built that sum from the project's prefix adder and took the flow from synthesis (68,725 cells).
Placement read -85.5 ps, TNS -8.2 ns, led this time by the pending block's bypass word
(-77.2 ps, 106 endpoints); the merger window no longer failed with ideal clocks. After the tree,
though, it led again: setup repair ended at -79.0 ps on ``window_entry[1]``'s gate, and -80.0 ps
(TNS -4.70 ns) after hold repair (7,813 buffers, hold -22.4 ps). The shorter carry gained less
than the gate loses to its early clock, so the run was stopped before global routing, where it
would have needed memory that r09's detailed routing was using.

r12: the merger window loaded by enable
---------------------------------------

r12 (commit 4a2b3ae, with r11's adder) took the clock gates off the eight window entries, which
then load through a select on the ungated clock. Synthesis gave 71,006 cells; placement read
-98.5 ps, TNS -15.6 ns (``result_context`` -98.5, ``up_terms`` -56.7, the window entries -40.7 on
309 endpoints). After the tree: setup -76.5 ps, TNS -40.6 ns, hold -47.4 ps, 8,126 hold buffers.
The window's gate deficit was gone, but the load decision now fans out to 784 selects, and the
update loop, which synthesis had placed 40 ps worse than in r09, led. Both RTL changes (r11, r12)
were taken back, so the routed RTL is r09's, and the run was stopped before global routing.

Route, ECO and sign-off
-----------------------

Detailed routing on 14 threads took 1 h 27 min and 40.6 GB, with 0 violations and 687,439 um of
wire. With the final stage's extraction the routed block read setup -49.5 ps (TNS -1.65 ns) and
hold -6.4 ps. The ECO round placed 127 clock delay cells (skew.tcl: -33.9 ps, TNS -0.24 ns), and
repair then read +0.02 ps setup and +10.0 ps hold before routing, but its detailed route stopped
with DRT-1231 (a pin without an access point), so no ECO database exists.

``signoff run signoff/ccc.toml -D work=build/r09 --record`` on the base database: SIGNOFF FAIL.
Open: setup -49.5 ps func SS (86 endpoints, merger window gates), hold -3.8 ps FF (8 endpoints),
clock slew 120.4 ps TT at the TAP flops, port skew 97.7 ps, data slew 0.381 ns at 224 pins, and
rtl (register next states reported different, not yet read). IR drop passed, as did DRC, LVS,
equivalence, routing, power, gatesim, crossings and the rest. Own checks on the base netlist:
gatesim-scan, gatesim-x (with traffic) and gatesim-mbist pass; check-final fails utilization
only (56.5%).
