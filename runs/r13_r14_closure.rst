Runs r13 and r14: useful skew in the base flow, chains by clock group
======================================================================

Both runs restart from r09's floorplan (RTL 3383f46, netlist unchanged), since the RTL and the
synthesis and floorplan settings are those of r09. Since r09's placement, ``setup.tcl`` also holds
a wrapper buffer's input net (RSZ-3006), which r09's placement did not need. Each stage is judged
at the clock tree and at global route, and only r14 was routed.

What r09 left open
------------------

Sign-off of r09 failed on these classes. The lines are sign-off's own.

::

    setup/func/SS   -0.049504 ns, u_core.u_merger.in_event[48]$_DFF_P_/QN to
                    u_core.u_merger.window_entry[2].u_entry_gate.u_icg/ENA; 86 of 27868 endpoints miss
    slew/func/TT    120.37 ps (at most 60), u_tap.data_shift[17]$_DFFE_PN0P_/CLK; 63 of 13039 pins over
    port_skew/func/SS/clk  0.097678 ns (at most 0.053334),
                    u_core.g_bank[4].u_buffer.g_entry[1].data[14]$_DFF_P_/CLK at 0.5224, mean 0.4247
    slew/func/SS    224 pins over; worst _114988_/A2 0.381 ns (at most 0.3)

We read each class on r09's routed database with sign-off's parasitics.

- The worst setup path runs from an ``in_event`` register through the merge rule's count sum to
  the enable of a window entry's clock gate. The gate is clocked 150 ps before its flops
  (315 ps against a mean of 467 ps at SS), and the RVT gate's enable setup is 57 to 60 ps at the
  slews seen. The flops behind the gate launch the same loop, so delaying the gate alone gains
  nothing there.
- The clock-slew misses are all on the four ``tck`` leaf nets (``clknet_4_4`` to ``4_7``). The
  tree builder gave the 162 TAP flops no leaf buffers, so each leaf buffer drives about 20 flops
  across 25 um (28.8 fF), and the far pins see up to 122 ps at TT.
- The five port registers over the skew limit are all chain ends: the first flop after a
  ``scan_in`` or the last before a ``scan_out``, each behind a bank write-buffer entry's clock gate,
  clocked up to 98 ps after the mean.
- The 224 slew pins sit on 42 nets. Four kinds cover them: single-sink nets of 40 to 60 um driven
  by x1 AO and AOI gates (21 nets), placement repair buffers (``place*``, BUFx3 and BUFx5) driving
  100 to 118 um or up to 106 sinks (15 nets), the bank buffer's load data (OA21x2, 75 to 116 um, 5
  nets), and two entry-gate enables driven by x1 gates over 81 um. None is a scan enable or scan
  output net, and none carries a north-band stream. Every one passed at the placement estimate.
- 88% of the 10,001 hold buffers were on scan shift paths, between neighbouring flops on different
  gated branches.

Changes
-------

- Useful skew moves from the ECO into the clock tree step (``clock_post.tcl``, ``skew.tcl``).
  It runs after the tree's setup repair and before a second one, and its delay cells are
  legalised with the rest before global routing. A first attempt ahead of the repair (r13's first
  tree, stopped) put in 1,259 delay cells while thousands of endpoints failed and left -188 ps, so
  the order was changed.
- Clock gates take ICGx1 in SLVT, whose enable setup at SS is 34 to 41 ps against the RVT cell's
  57 to 60 ps. This is the one change that reaches the merger window loop.
- Each ``tck`` leaf is split into groups of at most six TAP flops, each behind a BUFx4 at its
  middle (30 buffers).
- Each chain begins and ends on the ungated flop nearest its south end, so no chain end hangs
  behind a clock gate.
- Slew and load are repaired with a 20% margin at placement and at global route
  (``SLEW_MARGIN``, ``CAP_MARGIN``).
- r14 only: at stitching, each strip's flops are taken clock group by clock group (the gate copies
  that the tree step cuts, and the ungated flops), groups in serpentine order of their centres. A
  flop with under 100 ps of setup slack at global placement drives its chain neighbour through a
  BUFx2 placed beside it, so the scan wire does not load the functional output (359 buffers). The
  buffer sits at the driver rather than at the next flop's scan input, because a buffer at the far
  end would leave the long wire on the critical output.

Figures at the clock tree
-------------------------

Setup is func at the slow corner and hold at the fast one, with the placement estimate. Trial
r13s reordered r09's chains by clock group with r09's tree settings, and ran to the tree only.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - After the first repair (WNS, TNS)
     - Delay cells
     - After the tree (WNS, TNS)
     - Hold (ps)
     - Hold buffers
     - Cell area (um2)
   * - r09
     - by location
     - n/a
     - none
     - -62.0 ps, -3.68 ns
     - -37.1
     - 7,898 (4.94%), capped
     - 11,650.6
   * - r13s
     - by clock group
     - n/a
     - none
     - -76.0 ps, -5.12 ns
     - +10.0
     - 1,981 (1.28%)
     - 11,435
   * - r13
     - by location, ungated ends
     - -34.3 ps, -1.47 ns
     - 158
     - -0.69 ps, -0.75 ps
     - +9.6
     - 9,343 (5.78%)
     - 11,776.5
   * - r14
     - by clock group, ungated ends
     - -79.8 ps, -4.49 ns
     - 240
     - -0.28 ps, -0.28 ps
     - +10.0
     - 2,719 (1.75%)
     - 11,325.4

Along the chains, clock-group changes fell from 10,103 (r09) to 1,148 (r14), and gate changes
from 9,064 to 999. The chains are 803 and 804 flops long in every run, with 21 lockup latches in
r14 against 7 in r09, because the moved chain ends and the group order make longer hops.

The skew stage's own lines give, for each delayed gate or register, its delay cells, the shift in
clock arrival, the endpoint slack before and after, and the worst slack of what it launches
before and after. In r14 the worst four were the ACK pre-term registers ``up_terms``, each
delayed by about 95 ps with four cells::

    skew: u_core.up_terms[1]$_SDFFCE_PP0N_  SDFHx1_ASAP7_75t_L  4  97.9  -80.1  10.1  236.4  148.8
    skew: u_core.up_terms[0]$_SDFFCE_PP0N_  SDFHx1_ASAP7_75t_L  4  93.3  -79.8   5.7  139.9   59.2
    skew: u_core.up_terms[2]$_SDFFCE_PP0N_  SDFHx1_ASAP7_75t_L  4  97.8  -79.8  10.3  106.2   12.8

r14 went on to global route, since it meets setup as r13 does with 6,600 fewer hold buffers.

Global and detailed route of r14
--------------------------------

Global route ended with no overflow on any layer (M2 32%, M3 32%, M4 21% of resources), and its
repair left -31.6 ps (TNS -1.03 ns) and hold +10.0 ps, against r09's -70.8 ps and -3.77 ns there.
Every failing endpoint is an ACK pre-term register ``up_terms``, launched from the configuration
register ``u_regs.byte_step``, which sits under a subtree of its clock gate copy and is clocked
62 ps after the mean::

    u_core.up_terms[36]$_SDFFCE_PP0N_/D (SDFHx1_ASAP7_75t_L) 1523.30 1554.92  -31.63 (VIOLATED)
    u_core.up_terms[26]$_SDFFCE_PP0N_/D (SDFHx1_ASAP7_75t_L) 1523.57 1555.15  -31.58 (VIOLATED)
    u_core.up_terms[0]$_SDFFCE_PP0N_/D  (SDFHx1_ASAP7_75t_L) 1565.45 1595.32  -29.87 (VIOLATED)

Detailed routing ran with 14 threads and ended with 0 violations after 74 minutes, at a peak of
38.6 GB, with 709,193 um of wire and 901,953 vias. The final stage read -38.9 ps of setup
(TNS -0.41 ns) and -9.7 ps of hold with the extracted parasitics.

ECO round of r14
----------------

The ECO (``eco.tcl``) read the final stage's parasitics and found -38.86 ps, TNS -0.41 ns and hold
-9.74 ps. The skew pass added 44 delay cells (-8.45 ps), repair_design fixed 90 slew and 2 load
violations with 81 buffers at its 20% margin, setup repair resized three cells, and hold repair
added 137 buffers at 585 endpoints, leaving +0.38 ps and +10.0 ps before routing. 1,327 nets were
routed again. The first detailed route stopped after about 25 minutes::

    [ERROR DRT-1231] Pin u_core.u_replay.write_set_data\[73\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_core.u_merger.in_event\[11\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_core.u_miss_port.u_queue.storage\[1\].data_q\[128\]$_DFF_P_/D does not have access point
    eco: attempt 1 stopped with DRT-1231, 15 nets on the blocked cells to route again

None of the three flops was touched by the round. Their new neighbours block the old access
points, as in r09's ECO. The round destroyed the wires of the 15 nets on those cells and routed
again. The second attempt stopped the same way on two other flops (10 nets). The third passed its
second iteration, but stood at 8,028 violations in its third after 80 minutes of routing over the
three attempts, against 134 at the same point of the base route, and it was stopped for lack of
time. Every attempt restarts detailed routing over the whole die with the ECO's 262 new and 3
resized cells, so a round costs about as much as the first route.

We therefore sign off r14's routed database without the round (``FINAL_VARIANT = base``). The
round stays in the flow. What it needs next is to keep new cells off the flops' pin access, for
example with placement padding on the new cells while they are legalised, and it should be judged
on a copy of the routed database before it is run at full size again.

Sign-off of r14
---------------

``make signoff`` ran from a clean clone of commit d4e9633 over the kept build folder, so no stage
was rebuilt. It gave SIGNOFF OPEN, with 25 checks passing and every own check passing
(``xcheck``, ``check-floorplan``, ``gatesim-scan``, ``gatesim-x``, ``gatesim-mbist``,
``lockstep``, ``check-final``, ``handoff-check``). The hand-off views were rebuilt and equal the
committed ones.

.. list-table::
   :header-rows: 1

   * - Item
     - r09
     - r14
   * - setup, func SS
     - -49.5 ps, 86 endpoints, TNS -1.60 ns
     - -38.9 ps, 41 endpoints, TNS -0.41 ns
   * - hold, FF
     - -3.8 ps, 8 endpoints
     - -9.7 ps, 39 endpoints
   * - clock slew, TT
     - 120.4 ps at 63 TAP pins
     - 175.7 ps at 26 pins of one bank write-buffer entry
   * - port skew, SS
     - 97.7 ps (limit 53.3)
     - 47.8 ps, passes
   * - data slew, SS
     - 0.381 ns at 224 pins
     - 0.383 ns at 62 pins
   * - rtl
     - open
     - open, a fault of the command
   * - static drop
     - 2.09% (r06's database)
     - 1.17% VDD, 1.40% VSS, passes
   * - hold buffers at final
     - 10,001 (6.14% of cell area)
     - 3,095 (1.97%)
   * - utilization at final
     - 56.5%
     - 55.7%, passes

The worst setup path runs through the update loop, from the forwarded context flag to the
context register::

    Startpoint: u_core.cd_forward$_DFFE_PN_
    Endpoint: u_core.up_context[118]$_DFFE_PN_
         3    4.9342    0.0727    0.0881    0.5797 ^ u_core.cd_forward$_DFFE_PN_/QN (SDFHx1_ASAP7_75t_L)
                        0.0318    0.0000    1.5272 v u_core.up_context[118]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)
                                 -0.0212    1.4884   library setup time
                                           -0.0389   slack (VIOLATED)

The next four are ``up_context[102]``, ``up_context[23]``, ``up_context[115]`` and
``up_terms[26]``. The worst hold path runs from a bank write-buffer entry to its macro's write
data (``u_core.g_bank[5].u_buffer.g_entry[0].data[10]`` to ``u_bank_ram_5.u_mem/wd_in[10]``). The
clock-slew pins hang on one gate copy of a write-buffer entry, which we have not yet read on r14.
The drop map of VDD is runs/images/r14_ir_vdd.png.

The ``rtl`` item fails as on r09, since the netlist is the same. On that netlist the check leaves
60 RTL registers unpaired: Yosys merged 21 flops with equal flops, and recoded ``fill_state``
one-hot. Its outputs item proves all 267 outputs. Synthesized without the recoding, or with any
one merge group kept apart, the same RTL proves clean, and ``[[retimed]]`` entries for the 60
registers changed nothing, so we list it as a fault of the command. ``make lockstep`` runs the RTL
and the synthesized netlist side by side through the 12 bench runs and compares every flop, each
merged flop against its survivor and each recoded state machine against its one-hot copy on every
clk edge. It passed on r14 with 755,830 cycles and no mismatch, and it fails on a netlist with two
register inputs swapped (``make probe-lockstep``). A next synthesis with ``-nofsm`` would also let
the check pair ``fill_state``, at 849 fewer cells in a trial, but its timing is not known.

Not run on r14: the ECO round to completion, ``make probe-checks`` on r14's results, and a
simulation of the ECO variant.
