Runs r16 routed and r17: the first route since r14, the ECO that routes, and the fixes that sign-off's reading of r16 called for
================================================================================================================================

r16 had stopped at global route (-34.7 ps). Nothing had been routed since r14, and four changes
that only a routed database can judge were on main: the RTL's state encoding kept, the count sum as
a prefix adder, the long-leaf split and the scan enable tree. This round routed r16 first, signed
it off, ran the rewritten ECO on a copy of it, and built r17 from what the sign-off reports showed.

r16 routed
----------

r16's global route (commit 7177f45, build kept from the last session) was routed with the
committed flow at 14 threads: detailed routing took 4,920 s at a peak of 39.7 GB, with 29,922,
4,390, 3,271, 120, 5, 4, 4 and 0 violations in its eight iterations, and 698,489 um of wire.
``signoff run signoff/ccc.toml -D variant=base -j 8`` ran on it from a checkout of 7177f45, after
``make handoff``. Sign-off's verdict (SIGNOFF FAIL, not signed off):

.. list-table::
   :header-rows: 1

   * - Class
     - r14 routed (release 1.0)
     - r16 routed
   * - Setup, SS
     - -38.9 ps, 41 endpoints, TNS -0.41 ns
     - -13.6 ps, 30 endpoints, TNS -0.127 ns (func and mbist)
   * - Hold
     - -9.7 ps FF, 39 endpoints
     - -44.2 ps SS (capture), 82 to 152 endpoints by mode and corner, all from input ports
   * - Clock slew, TT
     - 175.7 ps at 26 pins (limit 60)
     - 126.5 ps at 13 pins, all on ``tck``
   * - Port skew, SS
     - 47.8 ps (limit 53.3)
     - 73.9 ps at one register (``u_core.u_miss_port.port_data[109]``)
   * - Data slew, SS
     - 0.383 ns at 62 pins (limit 0.3)
     - 0.486 ns at 2 pins (``u_tap.scan_level``)
   * - Port buffers
     - pass
     - 6 ``scan_in`` ports reach a flop's SI with no buffer
   * - DRC, LVS, antenna, IR, power, routing, equiv, rtl, gatesim
     - pass
     - pass (IR map: runs/images/r16_ir_vdd.png)

The ``rebuilt`` and ``record`` items fail as expected on a database that is not the release: the
committed views and the recorded figures are r14's.

Setup, per group at SS, read in OpenROAD on r16's final database with the flow's SDC and the
final SPEF:

============================================================================ ========= ========
Group                                                                        Endpoints Worst
============================================================================ ========= ========
``g_loop_select[*].up_loop`` to ``result_context[*]``                        10        -13.6
``window_entry[*].event_q[*]`` to ``window_entry[*].u_entry_gate.u_icg/ENA`` 1         -13.1
``u_regs.byte_step[*]`` to ``up_terms[*]``                                   19        -8.6
============================================================================ ========= ========

Each of the three groups that global route showed is still there, each smaller: 36 ``byte_step``
endpoints at -18.5 ps became 19 at -8.6 ps.

Hold
~~~~

Every hold miss starts at an input port: ``fill_data`` to ``u_fill.port_data`` (61 endpoints at
func SS), ``event_data`` to the merger's ``in_event`` (12) and ``scan_in`` to a chain's first SI
(10). The flow's own timing read +6.8 ps on the same wires. The two differ in the port budgets:
each input is timed from the clock arrival at the register nearest the mean arrival. The flow
picked that register when it read its SDC again after the tree, and it picked a flop of
``window_entry[5]`` (``event_q[25]``), whose gate the useful-skew stage then delayed. Sign-off,
measuring the final tree, picked a write-buffer flop (``g_bank[0].g_entry[0].data[120]``) at the
true mean, so every input arrives earlier for it than for the flow. Reading the SDC again on r16's
tree, after the skew stage, picks ``g_bank[2].g_entry[3].data[80]``, a flop of the same kind.

Clock slew and port skew
~~~~~~~~~~~~~~~~~~~~~~~~

Worst clock slew per clock-pin master at TT (func), from sign-off's timing facts and the final
netlist (``flow/clock_slew.py``):

=========================== ====== ========== ======== ==================================================
Master                      Pins   Worst (ps) Over 60  Worst pin
=========================== ====== ========== ======== ==================================================
DFFASRHQNx1_ASAP7_75t_L     152    126.5      1        ``u_tap_rst_sync.second_stage/CLK``
SDFHx1_ASAP7_75t_L          12,854 92.0       11       ``u_core.u_replay.g_entry[0].set_word[17]/CLK``
DLLx1_ASAP7_75t_L           19     62.2       1        ``scan_lockup_12_16/CLK``
fakeram_256x128             9      44.0       0        ``u_bank_ram_4.u_mem/clk``
fakeram_256x64              4      43.9       0        ``u_tag_ram_1.u_mem/clk``
DFFHQNx1_ASAP7_75t_L        8      22.4       0        ``u_tap.u_done_sync.first_stage/CLK``
=========================== ====== ========== ======== ==================================================

The worst pin is on ``tck``. The tck leaves were split by count alone (6 flops), and one group held
four ``data_shift`` flops at (181, 101) and the reset synchronizer's second stage at (239, 4) in the
die's corner; its buffer sat between them. The 11 flops over the limit sit on gated leaves such as
``u_replay.g_entry[0]``'s; we have not read those leaves on r16, but r17's first tree showed how a
gate copy's group can straddle a bank macro pair (below). The bank write-buffer leaf that read
175.7 ps on r14 is gone.

One port register, ``u_miss_port.port_data[109]``, is clocked 73.9 ps after the mean (limit 53.3):
the useful-skew stage put three delay cells (``skew_delay_298``, ``_362``, ``_656``, 80 ps) on its
clock pin, because its data path missed setup, and the stage does not know which registers the port
budgets count from. Not yet fixed: the stage should leave port registers alone, or keep their shift
inside the port-skew limit.

Data slew and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_tap.scan_level`` runs 120 um from an INVx1 at (119, 110) to the scan mode buffer at (184, 8).
The flow holds a wrapper buffer's input net do-not-touch (setup.tcl), so that the placer's repair
does not stop on it, and no later repair could buffer it: ``repair_design`` on r16's final database
left both pins over the limit. Six ``scan_in`` ports have no buffer because the chains are stitched
after the platform has buffered the ports; in r14 hold buffers stood there by chance.

The layout is runs/images/r16_final_routing.png.

The ECO round on a copy of r16
------------------------------

The round was rewritten (flow/eco.tcl, flow/eco_route.tcl). Its edits run in one process and save
a database with the wires of every touched net taken out (``6_eco_edit.odb``). Each route attempt
is a process of its own that starts from that database; an attempt that stops on DRT-1231 names the
nets of the blocked cells, and the next attempt destroys their wires too. Before it routes, each
attempt runs the router's own check (``drt::check_drc``) over the die. In one call that check
reached 37.5 GB on r16 and the kernel stopped it, so it runs in tiles of 65 um; its box is in
database units. The markers of each report are counted by layer and net class (clock, supply,
signal). The count refuses a report that it cannot parse whole, as ``make probe-eco-drc`` shows.

The edits ran on r16's final SPEF with the flow's SDC read again. r16's own SDC held the port
budgets of the tree stage, and with it the edit read hold +6.8 ps where sign-off had -44.2 ps; read
again, it read -43.8 ps. Moves by kind:

============================================ =====
Move                                         Cells
============================================ =====
Vt swap in place (same layout, wires kept)   14
slew or load repair                          0 (left out, below)
clock delay cell                             0 (setup met after the swaps)
setup repair                                 0
hold buffer, placed in the fillers' gaps     204
============================================ =====

Setup went from -13.6 ps (TNS -0.127 ns) to +0.20 ps with the 14 swaps alone, and hold from
-43.8 to +10.1 ps with the buffers. 4,311 fillers within 8 um across and 0.6 um up or down of the
204 new cells were taken out, the cells were legalised with every other cell locked, and the gaps
were filled again; no filler was left under a cell. 406 nets were to be routed again, none of them
a clock net. ``repair_design`` on the routed database stopped with RSZ-0074 (the stored global route
of ``net10203`` reached one of its four pins) and is no longer part of the round; the flow's own
repairs before routing take the slew and load misses.

The router's check before the first attempt found 1,005 markers on the saved database, whose base
route had ended with none and which passed sign-off's DRC: 674 end-of-line keep-outs, 141 metal
spacings, 92 end-of-line spacings, 78 corner spacings and 20 minimum widths, all on signal and
clock wires (M2 401 signal and 9 clock, M3 449 and 30, M4 73 and 1, M5 41, M7 1). These markers
exist before the router runs.

Attempt 1 (14 threads) spent 3 minutes in pin access, 18 minutes in iteration 0 (2,914
violations) and 17 in iteration 1 (2,585), at a peak of 39.0 GB. Iteration 1's markers:

====== ====== ====== ======
Layer  Clock  Supply Signal
====== ====== ====== ======
M1     143    694    127
M2     241    1,111  248
M3     0      4      9
M4     0      0      1
V4     0      0      3
V5     0      0      4
====== ====== ====== ======

2,565 of them are metal spacing, and only 10 involve a net that the round touched. The supply
markers pair VDD or VSS with a clock net at its own BUFx12 or ICG pin. Reading r16's database, every
clock net that carries the tree's non-default rule (double spacing; all of them above the leaves)
shows up among the markers, against 29 of the 2,242 clock nets without it. The same pattern was
seen on r14's copy. In iteration 2 the router stopped on DRT-1231 at ``_102501_/A``. Attempt 2
released the three nets of that cell and started again from the saved database (1,019 violations
at half of iteration 0). It was stopped by hand after 10 minutes so that r17 could be routed, since
two detailed routes do not fit in memory.

The tree's non-default rule already sits only above the leaves (no leaf net carries it), so the
remedy of a base run with the rule above the leaf level only does not apply. The ECO route now
takes the rule off every net before it routes. The tree's wires keep the spacing that they were
drawn with, and a clock net that the round touches is routed under the default rule. This is to be
judged on r17's copy.

r17: the byte step, the hold margin where the loss is, and the fixes from r16's sign-off
------------------------------------------------------------------------------------------

Inputs (commits 54931a3, 1e688a3):

- RTL: the clamped byte step loads by enable on the ungated clock (``ccc_regs``), so it launches
  with the register tree's flops instead of one gate and two buffer stages later.
- Hold margin at global route 10 ps, and 10 ps more hold uncertainty on the 13 SRAM clock pins in
  the flow's SDC (``set_clock_uncertainty -hold 18``; a trial on r16's global route moved the
  three worst write-data hold slacks from 19.9 to 9.9 ps and left setup at those pins alone).
- Gate copies' groups and tck leaves no wider or taller than 30 um (``CCC_GATE_SPAN``,
  ``CCC_LEAF_SPAN``).
- The SDC read again after the skew stage, so the port budgets count from the final tree.
- A buffer on each ``scan_in`` that has none, before the tree.
- The wrapper buffers' input nets released for the tree stage's slew repair.

Synthesis gave 69,800 cells (r16: 68,031). The byte step change is four flops, but the mapping
moved throughout: 1,958 more inverters and 1,262 more OA211 against 1,163 fewer AOI21, at 0.2% more
area (24,473.6 against 24,430.7 um2). Placement read -31.7 ps, TNS -1.17 ns (r16: -47.6 ps,
-3.47 ns).

r17a, the first tree
~~~~~~~~~~~~~~~~~~~~

The first tree was built before the span limit on gate copies. It read +22.4 ps and +9.8 ps hold,
but global route read hold -76.7 ps, and its hold repair stopped (RSZ-0064) after 51 buffers, at
-104.3 ps on a scan SI pin. The worst path ended at ``g_bank[3].g_entry[1].data[22]``, whose clock
pin saw 452 ps of slew and 150 ps of wire delay: its leaf buffer stood at (129.65, 40.5) and its 13
flops at x 84 to 88. The write-buffer entry's 136 flops lie in the two channels on either side of
the bank macro pair 3 and 4 (x 94 to 125). Split by count alone, one gate copy's group took flops
from both channels, its middle fell inside the macros, and legalisation put the gate at the east
edge. The tree then drove the west half from there. With groups no wider than 30 um the second
tree made 581 gate copies (370 before), and no leaf needed a copy.

r17 at the tree and at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree: +10.9 ps setup, +9.8 ps hold, TNS 0 (estimate), with 30 clock delay cells (r16:
660) and 2,920 hold buffers (1.84% of cell area; r16 2,307). The inputs' hold is now timed from
the mean, as sign-off times it, which would explain the extra buffers; we have not counted them by
endpoint. The tree stage took 17 minutes.

Global route: no overflow, 883,356 um, setup -10.1 ps (TNS -0.112 ns), hold +9.25 ps, with 359
hold buffers (the repair took 21 minutes; r16 with 20 ps everywhere took 55 minutes and 2,914).
The only failing group is ``u_regs.byte_step`` to ``up_terms`` (15 endpoints). The window gate
loop and the ``up_loop`` select no longer miss there. The byte step now launches from
``clkbuf_leaf_139_clk_regs`` at 514.8 ps, while ``up_terms[4]`` captures at 482.2 ps, so the
launch is still 32 ps after the capture: moving the flop to the ungated clock took away the gate,
but the tree hung it on a late leaf. Its data path runs about 1,017 ps through the shift, the
multiply and the saturation. Keeping the byte step one-hot (a 10-bit select instead of a 4-bit
shift amount) would take about two mux levels off that path. That RTL change is for the next run,
not r17.

``signoff run --only rtl,equiv -D work=... -D stage=1_synth`` passes on r17's netlist, and
``make lockstep`` passes on it (12 runs, 755,830 cycles, 13,035 registers, no mismatch). The
function items (lock, design, bench, coverage, mutants) pass on the RTL.

r17 routed
~~~~~~~~~~

Detailed routing took 93 minutes at 14 threads (31,738, 5,035, 3,738, 109, 5, 1, 1 and 0
violations) at a peak of 39.3 GB, with 738,905 um of wire. ``signoff run signoff/ccc.toml -D
variant=base -D work=...`` ran on it from main after ``make handoff WORK=...``:

- Setup -45.5 ps at func SS (82 endpoints, TNS -1.10 ns). Global route had read -10.1 ps, so 35 ps
  were lost in routing, against 21 in r16 (-34.7 to -13.6 ps, where global route read worse). The
  misses are new groups: ``cd_valid`` into the bank macros' ``wd_in`` and ``addr_in`` (44
  endpoints over five macros) and the write buffers' ``lookup_match`` into ``wd_in`` and
  ``up_context`` (34). On the worst path ``cd_valid`` launches at 479 ps, the macro's clock arrives
  at 382 ps (the planned SRAM offset ahead of the mean, and more), and the last gate before the
  macro drives 16.8 fF at 0.26 ns of slew. The ``byte_step`` group no longer misses at sign-off.
- Hold -12.7 ps at FF (86 endpoints): ``writeback_context`` and ``result_context`` into the write
  buffers' data (77) and scan paths between write-buffer flops (8); -2.1 ps at SS at one
  ``scan_in``. The input-port misses of r16 are gone.
- Clock slew at TT: 67.3 ps at two lockup latches, every flop at 39.7 ps or less (r16: 126.5 ps at
  13 pins, r14: 175.7 ps at 26).
- Data slew at SS: 0.406 ns at 55 pins, led by the inputs of two repair buffers on one net
  (``place12571``, ``place12572``) and the inputs of the leaf buffers ``clkbuf_leaf_132`` to
  ``_138`` of the clk tree (0.36 ns). The ``scan_level`` net and the ``scan_in`` ports pass.
- Port skew 55.1 ps at SS (limit 53.3) at one register, ``u_bank_ram_5.collar_expect``.
- DRC, LVS, IR (1.39% VDD, 1.43% VSS; runs/images/r17_ir_vdd.png), equivalence, rtl, crossings,
  bench, coverage, mutants, gatesim, macros, parasitics, corners, power, routing, sdc and
  constrained pass. ``rebuilt`` and ``record`` fail because the committed views and recorded
  figures are r14's. The layout is runs/images/r17_final_routing.png.

Worst clock slew per clock-pin master at TT (``flow/clock_slew.py``):

=========================== ====== ========== ======== ==========================================
Master                      Pins   Worst (ps) Over 60  Worst pin
=========================== ====== ========== ======== ==========================================
DLLx1_ASAP7_75t_L           22     67.3       2        ``scan_lockup_0_0/CLK``
fakeram_256x128             9      44.6       0        ``u_bank_ram_1.u_mem/clk``
fakeram_256x64              4      43.4       0        ``u_tag_ram_1.u_mem/clk``
SDFHx1_ASAP7_75t_L          12,854 39.7       0        ``u_bank_ram_1.collar_addr[7]/CLK``
DFFASRHQNx1_ASAP7_75t_L     152    21.2       0        ``u_tap.data_shift[81]/CLK``
DFFHQNx1_ASAP7_75t_L        8      14.1       0        ``u_tap.u_done_sync.first_stage/CLK``
=========================== ====== ========== ======== ==========================================

So r17 is better than r16 in hold, clock slew and the port and scan fixes, and worse in setup and
in data slew. Neither is better than r14 in every class.

The ECO round on a copy of r17 (flow of 8b4304a) read -44.7 ps and -12.7 ps with the flow's SDC on
the final SPEF. 29 Vt swaps in place took setup to +0.1 ps; 275 hold buffers (19,704 fillers taken
out around them and put back) took hold to -2.6 ps, where the repair stopped; 552 nets were to be
routed again, none a clock net. Its route took the non-default rule off 1,273 nets. The router's
check before the route found 877 markers (M2 395 signal and 10 clock, M3 353 and 10, M4 71, M5 24,
M6 12, M1 2). Attempt 1 stopped on DRT-1231 in iteration 0, after 7 minutes, at
``u_core.u_table.g_entry[1].held[17]/D``; attempt 2 started from the saved edits with the 5 nets
of that cell released (one of them the cell's clock leaf net). Attempt 2 routed: 2,255, 114, 55
and 0 violations in four iterations (14 minutes after 3 minutes of pin access, peak 37.0 GB), with
0 antenna violations. Its markers by layer and class:

=========== ====================================================================================
Iteration   Markers
=========== ====================================================================================
1 (114)     M2 signal 55, M3 signal 19, M3 supply 16, M4 signal 6, M4 clock 4, M4 supply 1,
            V3 to V6 signal 11, M5 signal 2
2 (55)      M2 signal 30, M3 signal 6, M3 supply 9, M4 clock 4, M5 signal 2, V4 and V5 signal 4
3 (0)       none
=========== ====================================================================================

Against r16's copy, where iteration 1 left 2,191 markers between clock nets under the rule and
the supply rails on M1 and M2, no marker of that kind remained: taking the rule off was the cure.
The report, 6_report and GDS of the ``eco`` variant followed, and ``signoff run -D variant=eco``
read:

================================ ============================= =============================
Class                            r17 base                      r17 with the ECO round
================================ ============================= =============================
Setup, SS                        -45.5 ps, 82 endpoints,       -32.7 ps, 35 endpoints,
                                 TNS -1.10 ns                  TNS -0.48 ns
Hold                             -12.7 ps FF, 86 endpoints     -0.74 ps FF, 2 endpoints
Clock slew, TT                   67.3 ps, 2 lockup latches     67.3 ps, 2 lockup latches
Port skew, SS                    55.1 ps                       57.7 ps
Data slew, SS                    0.406 ns, 55 pins             0.404 ns, 51 pins
DRC, LVS                         clean                         clean
================================ ============================= =============================

The round's own timing, with the flow's SDC on the final SPEF before the route, had read +0.1 ps
after the swaps. Sign-off reads -32.7 ps after the route, the misses being ``cd_valid`` into the bank
macros' ``wd_in`` and ``addr_in`` (32 endpoints) and ``lookup_match`` into ``up_context``. We have
not yet read why the round's view and sign-off's part there; the hold buffers that the round put on
the SRAM inputs, under the flow SDC's extra 10 ps of hold uncertainty there, are one candidate.
The ECO variant is better than r14 in setup, hold and clock slew and in the count of slow data
pins, and worse in port skew (57.7 against 47.8 ps) and in the worst data slew (0.404 against
0.383 ns), so it is no release either. Its layout is runs/images/r17_eco_final_routing.png and
its drop map (1.40% VDD) runs/images/r17_eco_ir_vdd.png.
