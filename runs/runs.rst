Runs
====

Each row is one run of the project flow. Slack is func at the slow corner. The records beside this
table give the reports, the diagnosis and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - working copy before 7024a74, 16 entries
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,939 (73,695 cells)
     - r01_first_synthesis.rst
   * - r02
     - as r01
     - placement
     - -376.3
     - -684.7
     - -0.7
     - not run
     - not run
     - 26,828 (cells and macros)
     - r02_first_placement.rst
   * - r03a-d
     - working copies before 98610d4, the last equal to it; 8 entries
     - placement
     - -175.2 to -140.5
     - -58.3 to -15.4
     - n/a
     - not run
     - not run
     - 24,300 (69,508 cells)
     - r03_tc_stage_split.rst
   * - r04
     - 98610d4, outline recomputed
     - placement
     - -152.3
     - -19.1
     - -5.8 (ideal clocks)
     - not run
     - not run
     - 25,938 (cells and macros)
     - r04_outline_for_eight_entries.rst
   * - r05
     - r02's database
     - global route (trial)
     - -716.5
     - -1,150.8
     - -90.1
     - 0
     - not run
     - r02 plus 627.7 of hold buffers
     - r05_backend_trial.rst
   * - r06
     - fd50e7b (the r04 RTL), flow of 7afb9b9
     - GDS, sign-off in all modes
     - -66.8 (sign-off, routed)
     - -5.3
     - +2.0 (sign-off, FF)
     - 0
     - clean
     - 11,636 cells, 56.0% with macros
     - r06_first_full_pass.rst
   * - r07
     - cda2f32
     - global route
     - -110.1 placed, -137.5 at global route
     - -9.4 placed
     - +8.7 (global route)
     - 0
     - not run
     - 10,636 cells placed, 53.6% with macros
     - r07_r08_timing_fix.rst
   * - r08
     - 83ce0a6, flow of f470170
     - global route
     - -41.5 placed, -20.3 after the tree, -272.6 at global route
     - -0.36 placed
     - +9.3 (global route)
     - 0
     - not run
     - 10,494 cells placed, 53.3% with macros
     - r07_r08_timing_fix.rst
   * - r09
     - 3383f46 (frozen RTL, collar registers kept), flow of 87b54a2
     - GDS; ECO round; sign-off in all modes
     - -74.6 placed, -62.0 after the tree, -70.8 at global route, -49.5 routed
     - -3.13 placed, -3.68 after the tree, -1.65 routed
     - +5.3 (global route), -6.4 routed
     - 0
     - 0 (detailed route)
     - 12,068 cells, 56.5% with macros (before the ECO)
     - r09_closure.rst
   * - r09b, r10, r10s
     - r09's placement
     - clock tree (trials)
     - -117.4 (stopped), -70.1, -103.1 (stopped)
     - -4.33 (r10)
     - -30.7 (r10)
     - not run
     - not run
     - r10: 7,983 hold buffers
     - r09_closure.rst
   * - r11
     - 20451f9 (prefix-adder count sum), taken back
     - clock tree
     - -85.5 placed, -80.0 after the tree
     - -8.2 placed, -4.70 after the tree
     - -22.4
     - not run
     - not run
     - 68,725 cells; 7,813 hold buffers
     - r09_closure.rst
   * - r12
     - 4a2b3ae (window loaded by enable), taken back
     - clock tree
     - -98.5 placed, -76.5 after the tree
     - -15.6 placed, -40.6 after the tree
     - -47.4
     - not run
     - not run
     - 71,006 cells; 8,126 hold buffers
     - r09_closure.rst
   * - r13s
     - 3383f46, chains by clock group (trial on r09's placement)
     - clock tree
     - -76.0 after the tree
     - -5.12 after the tree
     - +10.0
     - not run
     - not run
     - 11,435 um2 of cells; 1,981 hold buffers
     - r13_r14_closure.rst
   * - r13
     - 3383f46 (from r09's floorplan)
     - clock tree (global route stopped for r14)
     - -75.6 placed, -0.69 after the tree
     - -3.09 placed, -0.0008 after the tree
     - +9.6
     - not run
     - not run
     - 11,776.5 um2 of cells; 9,343 hold buffers
     - r13_r14_closure.rst
   * - r14
     - 3383f46 (from r09's floorplan)
     - routed, signed off without the ECO round (ECO route stopped)
     - -76.3 placed, -0.28 after the tree, -31.6 at global route, -38.9 routed
     - -2.70 placed, -1.03 at global route, -0.41 routed
     - +10.0 at global route, -9.7 routed
     - 0
     - 0
     - 11,325.4 um2 of cells at the tree; 2,719 hold buffers
     - r13_r14_closure.rst
   * - r15
     - 3383f46, state encoding kept in synthesis
     - global route (two trees; stopped in its hold repair)
     - -92.4 placed, -62.6 after the second tree, -60.9 after the global-route setup repair
     - -13.2 placed, -0.56 after the tree
     - +0.9 after the tree; 7,699 endpoints under the 20 ps margin at global route
     - 0
     - n/a
     - 11,575.2 um2 of cells at the tree; 4,162 hold buffers
     - r15_closure.rst
   * - r16
     - r15 with the count sum as a prefix adder (commit 7177f45)
     - routed and signed off (SIGNOFF FAIL: slack, clocks, electrical open)
     - -47.6 placed, -2.89 after the tree, -34.7 at global route, -13.6 routed
     - -3.47 placed, -0.003 after the tree, -0.41 at global route, -0.127 routed
     - +8.4 after the tree, +16.5 at global route (2,914 more buffers), -44.2 routed (input ports)
     - 0
     - 0
     - 11,968 um2 of cells routed; 2,307 hold buffers at the tree
     - r15_closure.rst, r16_r17_closure.rst
   * - r16h
     - r16
     - global route only, hold margin 10 ps
     - -32.6 at global route
     - -0.41 at global route
     - +4.2 at global route (7 more buffers)
     - 0
     - n/a
     - as r16 at the tree
     - r15_closure.rst
   * - r16 ECO
     - r16's routed database (copy), flow of dc62bc1
     - ECO edits; route attempt 1 stopped on DRT-1231 in iteration 2, attempt 2 stopped by hand
     - -13.6 read, +0.20 after 14 Vt swaps (flow SDC, final SPEF)
     - -0.127 read, 0 after the swaps
     - -43.8 read, +10.1 after 204 hold buffers
     - n/a
     - 1,005 router markers before the route; 2,914 and 2,585 in iterations 0 and 1
     - 406 nets to route again
     - r16_r17_closure.rst
   * - r17a
     - 54931a3 (byte step on the ungated clock), first tree
     - global route (stopped: a 43 um leaf, hold -76.7 ps)
     - -31.7 placed, +22.4 after the tree, +9.35 at global route
     - -1.17 placed, 0 after the tree and at global route
     - +9.8 after the tree, -76.7 at global route
     - 0
     - n/a
     - 69,800 cells after synthesis
     - r16_r17_closure.rst
   * - r17
     - 54931a3 (byte step on the ungated clock), flow of 1e688a3
     - routed and signed off (SIGNOFF not passed: slack, electrical open; see the record)
     - -31.7 placed, +10.9 after the tree, -10.1 at global route, -45.5 routed
     - -1.17 placed, 0 after the tree, -0.112 at global route, -1.10 routed
     - +9.8 after the tree, +9.25 at global route (359 more buffers), -12.7 routed (FF)
     - 0
     - 0
     - 69,800 cells after synthesis; 2,920 hold buffers at the tree
     - r16_r17_closure.rst
   * - r17 ECO
     - r17's routed database (copy), flow of 8b4304a
     - ECO routed in its second attempt and signed off (DRC and LVS clean; slack, clocks, electrical open)
     - -44.7 read, +0.1 after 29 Vt swaps (flow SDC), -32.7 routed
     - -0.36 read, 0 after the swaps, -0.48 routed
     - -12.7 read, -2.6 after 275 hold buffers, -0.74 routed (FF, 2 endpoints)
     - n/a
     - 877 router markers before; 2,255, 114, 55, 0
     - 552 nets to route again
     - r16_r17_closure.rst

   * - r18a
     - r17's routed database (build reused), flow of 21c1cdc
     - ECO pass 1 routed (attempt 2); stopped in pass 2's route
     - -45.47 read, +5.54 before the route, -19.38 routed (SRAM setup uncertainty put back)
     - -1.096 read, -0.033 routed
     - -12.72 read, +10.03 after 355 hold buffers, +6.31 routed
     - n/a
     - 880 router markers before; attempt 1 DRT-1231; attempt 2 3,466, 244, 95, 2, 2, 0
     - 749 nets to route again
     - r18_eco.rst
   * - r18b
     - as r18a, flow of dca8f5c
     - ECO pass 1 routed (attempt 2); pass 2 stopped on DPL-0036
     - -45.47 read, +5.54 before the route, -21.68 routed
     - -0.035 routed
     - +10.03 after 717 hold buffers, +3.70 routed
     - n/a
     - attempt 2 4,321, 306, 194, 14, ..., 0
     - 1,474 nets to route again
     - r18_eco.rst
   * - r18
     - as r18a, flow of feb9a86
     - ECO passes 1 and 2 routed, pass 3 found the view passing; signed off (``make signoff`` from
       clean checkouts of feb9a86 and b175900)
     - -45.47 read; +25.13, -12.19 routed (pass 1); +25.01, +16.53 routed (pass 2); sign-off
       +16.5 (func SS)
     - 0 after pass 2
     - -12.72 read; -2.58, -68.37 routed (pass 1); +10.03, +8.48 routed (pass 2); sign-off +8.5
       (func FF)
     - n/a
     - pass 1 attempt 2 4,933, 271, 147, 0; pass 2 1,236, 66, 35, 6, 6, 0; sign-off DRC and LVS
       clean
     - 11,758 (79,726 cells placed); 640 and 203 nets routed again
     - r18_eco.rst
   * - r18c area pass
     - as r18, flow of 8696f9f; r18's final database (build reused)
     - area pass routed (attempt 1)
     - +16.53 read, +16.34 before the route, -17.41 routed (164 endpoints)
     - -0.083 routed
     - +8.48 read and before the route, +7.01 routed
     - n/a
     - 585 router markers before; 34,456, 2,493, 1,274, 33, 3, 3, 0
     - 11,939 read, 11,682 after 1,069 hold buffers removed and 3,568 smaller cells; 6,122 nets
       routed again
     - r18c_area.rst
   * - r18c pass 2
     - as r18c area pass
     - ECO pass 2 routed (attempt 2); pass 3 found the view passing
     - -17.41 read, +25.01 after 114 Vt swaps, +6.19 routed; sign-off +6.2 (SS)
     - 0 after the Vt swaps
     - +7.01 read, +4.91 before the route, +4.88 routed; sign-off +4.9 (FF)
     - n/a
     - 952 markers before; attempt 1 DRT-1231 at ``u_core.u_table.g_entry[3].held[11]/SE``;
       attempt 2 2,564, 73, 19, 0; sign-off DRC and LVS clean
     - 11,683 (12 slew repeaters); 24 nets routed again
     - r18c_area.rst
   * - r18d
     - as r18c, area pass with repair buffers on short nets taken out too (not on main)
     - area pass routed, ECO pass 2 routed (attempt 2), pass 3 found the view passing; no sign-off
     - +16.34 before the route, -72.71 routed; +25.18 after pass 2's repair, +2.84 routed
     - -4.526 routed after the area pass, 0 after pass 2
     - +7.19 before the route, +7.49 routed; +10.00, +8.92 routed (pass 2)
     - n/a
     - area pass 35,278, 2,574, 1,201, 36, 6, 6, 0; pass 2 attempt 2 6,071, 253, 105, 1, 0
     - 11,584 after the area pass, 11,595 final (55.6%); 6,791 and 462 nets routed again
     - r18c_area.rst
   * - r18c rebuild (release 1.1)
     - as r18c; empty build folder, base stages and ECO round from a clean checkout of b19903f, the
       area pass, sign-off and release run from one of 3212d00 (equal stage signatures)
     - sign-off, SIGNOFF PASS, own checks, probes and ``--release`` pass; wall time base 3 h 16 min,
       ECO round 1 h 32 min, area pass 1 h 49 min, sign-off 46 min; peak 40.6 GB; every stage
       result equal to r18c's but the global-route database (pin-access lists)
     - +6.19 (as r18c)
     - as r18c
     - +4.88 FF (as r18c)
     - as r18c
     - 0
     - as r18c (the same database)
     - release_1_1.rst
   * - r19 select
     - 4ba5742 (CD select as registered take flags), also with r16's ``ccc_regs`` and with one
       ring-node always block split
     - synthesis
     - n/a (into ``up_context`` +525.3, ideal clocks and no wires)
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,972 cells (65,792 and 64,970 in the other input orders)
     - r19_select.rst
   * - r19 edit steps
     - as r18c, flow of 590ec2d; r18c's base and ECO databases (copies)
     - ECO pass 1 and the area pass, edits only; no route
     - -45.47 read, +25.13 before the route (pass 1); +16.53 read, +16.34 after the area edits
     - n/a
     - -12.72 read, -2.58 before the route (pass 1); +8.48 (area)
     - not run
     - not run
     - 11,681.66 after the area edits (``place11951`` kept as BUFx6f); 638 and 6,122 nets to route
     - r19_eco_fixes.rst
   * - r19 first placement
     - 0419bca (SDC fix, CD select, the stall with every part inside its 33 copies), r19's build
       folder
     - placement
     - -178.8 (33 stall copies, from the tag lookup)
     - -10.404
     - +1.9 (ideal clocks)
     - n/a
     - not run
     - 64,932 cells
     - r19.rst
   * - r19 SDC only
     - 3212d00 with the SDC fix alone (r17's netlist)
     - placement
     - -24.3 (``up_terms``); HPWL 486,326 um
     - -0.627
     - +2.3 (ideal clocks)
     - n/a
     - not run
     - 69,787 cells
     - r19.rst
   * - r19 select only
     - 3212d00 with the SDC fix and the CD select, no stall change
     - placement
     - -42.8 (``result_context``); HPWL 595,819 um
     - -1.329
     - -3.3 (ideal clocks)
     - n/a
     - not run
     - 64,972 cells
     - r19.rst
   * - r19 stall
     - the entering op's bank stall after the copies; next stall picked by the stall last
     - placement (three runs, ``NUM_CORES=3``)
     - -113.7, -102.4, -27.1 (run 3, ``up_terms``; copies -7.3)
     - -10.155, -8.615, -1.216
     - -3.0, -5.4, -7.6 (ideal clocks)
     - n/a
     - not run
     - 65,152, 65,815 and 65,293 cells (24,259.5 um2 in run 3)
     - r19_stall.rst
   * - r19
     - 7722ce3 (the stall's late parts after the copies), clean clone, r19's build folder
     - global route, stopped in its hold repair (placement -27.1, tree +19.6)
     - -53.9 after global route's setup repair
     - -1.759
     - -57.6 in global route's hold repair (+9.6 after the tree)
     - 0 (1,187,820 um)
     - not run
     - 65,293 cells; 3,746 hold buffers after the tree
     - r19.rst
   * - r20b
     - 0f6b02b (the CD select in two levels, one kept word per bank), clean clone
     - placement
     - -31.4 (``bypass_word``); HPWL 453,815 um
     - -2.113
     - -3.8 (ideal clocks)
     - n/a
     - not run
     - 66,020 cells
     - r20.rst
   * - r20
     - 1cb56bb (the CD select chain back, the stall and SDC fix kept), clean clone, build r20a
     - ECO pass 1 routed, round stopped in pass 2 (placement -30.3, HPWL 483,891 um; tree +2.5; global route -9.4, 867,937 um; base route -38.41)
     - -2.55 after ECO pass 1 (ECO view); 30 event port registers 53 to 55 ps early
     - -0.003
     - +1.07 after ECO pass 1 (+10.0 after global route's hold repair)
     - 0
     - detailed route and ECO pass 1 route: 0 violations
     - 70,541 cells; 3,080 hold buffers after the tree, 204 in global route
     - r20.rst
   * - r21
     - 4bb37cc (r20's RTL; the tree stage clocks early port registers later), clean clone, build r21; route from 2c2279a, ECO round from d1b1d82
     - ECO pass 1 routed, view passes; area pass routed in attempt 2 (-11.23 setup), timing pass 2 routed (+3.90 setup, -0.56 hold), pass 3's route cut off when the machine and its build folder were replaced (tree +2.6 with two port delay cells; global route -10.57, 865,199 um; base route -34.20)
     - +23.23 after ECO pass 1 (ECO view; sign-off timing +23.2 SS); no port register over the limit (worst 51.31 ps)
     - 0
     - +2.05 after ECO pass 1 (sign-off timing +2.1 FF; +5.44 after global route)
     - 0
     - detailed route and ECO pass 1 route: 0 violations
     - 70,541 cells; 11,942 um2 after ECO pass 1 (56.3%), 11,728 um2 after the area pass's edits
     - r21.rst
   * - r22
     - as r21 (4bb37cc's RTL), clean clone, empty build folder r22; stages to global route from 01d3f59, the detailed route from c4e8cf9 (same inputs), ECO round from c4e8cf9
     - ECO pass 1 routed, view passes; area recovery at global route tried on the global-route database and taken out (-246.76 setup after its global route); area pass not run (tree, global route -10.57 and base route -34.20 as r21)
     - +23.23 after ECO pass 1 (ECO view); no port register over the limit
     - 0
     - +2.05 after ECO pass 1
     - 0
     - detailed route and ECO pass 1 route: 0 violations
     - 70,541 cells; 11,942 um2 after ECO pass 1 (56.3%)
     - r22.rst
   * - r23
     - 9d2466c (ring handshake repaired across a core reset), clean clone, empty build folder r23; stages from 9d2466c with the wrapper-buffer fixes of 90182e7 (placement) and b38deb2 (tree); detailed route from ce0b52e (same inputs), ECO round from f39f680 (tree kind of slew edit, a74e398); sign-off at 3f6903e (release 1.2)
     - final (ECO passes 1 and 2, pass 3's view passing); SIGNOFF PASS in all four modes and with ``--release``; own checks all pass but ``check-final`` (utilization 56.4%)
     - +24.7 sign-off (func SS); +9.74 ECO pass 1 routed; -59.40 routed base (ECO view); -11.69 after global route
     - 0 sign-off; -1.167 routed base
     - +9.8 sign-off (FF); -17.83 ECO pass 1 routed; -12.96 routed base
     - 0
     - detailed route: 0 violations (iterations 33,116, 5,289, 3,672, 165, 2, 2, 0); ECO pass 1 and pass 2 routes: 0 violations; sign-off DRC and LVS clean
     - 70,374 cells (sign-off's count); 11,994 um2 final (56.4% of the core, check-final)
     - r23.rst
