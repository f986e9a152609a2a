# Frigate-CCC

Frigate-CCC is the congestion context cache and event merger of an 800 Gb/s RDMA NIC. It merges
congestion events per flow, looks each flow up in an 8-way cache of 2,048 contexts held in SRAM,
applies a fixed-point ECN rate-control update, sends a rate update to the transmit scheduler, and
fetches and writes back contexts over two streams to the host. It runs at 937.5 MHz in ASAP7 with
13 SRAM macros, full scan, memory BIST and a TAP. **Release 1.1 is commit 3212d00. A clean
checkout of it and `make signoff` from an empty build folder build run r18c's final database,
which gives SIGNOFF PASS in func, shift, capture and mbist; every own check passes, `check-final`
included (utilization 55.7%, band 52 to 56), `make probe-checks` rejects every bad input made from
its results, and `signoff run signoff/ccc.toml --release` passes.** That rebuild
(runs/release_1_1.rst) gave every stage result of r18c's build folder, with the checkout path and
the GDS dates left out, except the global-route database's pin-access bookkeeping, and the route
from it is equal. Earlier releases are listed under Releases below.

Main holds the sources of run r23 (runs/r23.rst), the candidate for release 1.2, which is not yet
signed off. Its RTL repairs the ring handshake across a core reset. In release 1.1 a core reset
that falls between the core's register access and the ring node's view of the acknowledge makes
the core repeat the access with the read word as its write data, so any writable register,
ECC_INJECT included, can take a mixed word (design review C37). The workload bench's power window
now accepts the rated 1,000 events per kcycle with 410 fills in it, while release 1.1's power,
static drop and supply currents were taken over a window at 406 events per kcycle (C38) and are
below the block's at its rated rate. r23 is built from an empty folder in a clean clone. Its
detailed route ended with 0 violations (3 h 36 min); the routed base reads setup -59.40 ps and
hold -12.96 ps in the ECO view, and 11 clock tree pins at up to 364 ps (limit 300 ps), all on
one tree net that runs round two bank macros (C39), which the ECO pass now mends with a step of
its own. Its ECO pass 1, with that step, was stopped in its route, so no pass has been routed
yet. Its power and static drop at the rated rate and sign-off have not run, so r23 has no final
database. The final database is now the ECO round's: the area pass
(`make area`, flow/area.tcl, flow/area_recover.tcl, flow/area.mk) is not part of it, since its
whole route and the ECO passes after it take two to three hours. r23's global-route database
stands at 56.3% of the core by check-final's count (band 52 to 56), so its final database will
miss check-final's utilization unless the area pass runs; that is listed as open, not waived. Those
scripts stay in the tree outside `make signoff` and CI; they made release 1.1's database at
3212d00, and their edits last ran on r22's ECO database at 10b0a8c. r22, the layout of the RTL
before the repair, is superseded, and its build folder was lost with its machine.
The runs from r19 on are told in their records (runs/r19.rst to runs/r23.rst, runs/entry3.rst).
Release 1.1's database is built from a clean checkout of 3212d00, not from main.

Release 1.1's database is that of run r18c (runs/r18c_area.rst): r18's database (r17's routed
base database, RTL 54931a3, base flow 1e688a3, with r18's two ECO passes) with an area pass and
one ECO pass after it. The area pass took out 1,069 hold buffers whose endpoints keep the hold
margin without them and gave 3,568 buffers and logic cells the smallest size that keeps the setup
margin and the slew limit, 257 um2 in all; its route lost setup (-17.4 ps), and the ECO pass after
it closed that with 114 Vt swaps and 12 slew repeaters. The items open on main, each in
signoff/pending:

- cells after synthesis against the first estimate of 49,000 (planned size 68,031, r16): 69,787 in
  release 1.1, 70,541 in r20, r21 and r22, 70,387 in r23;
- `check-final`'s `clock_rules`, added after r18c: r18c's final database carries the clock tree's
  non-default rule on none of the 1,273 nets that the tree stage put under it, because its ECO and
  area routes took the rule off. The routes now keep it: the first ECO passes of r20 and r21 kept
  it on 1,254 of 1,254 nets; the row stays until a final database passes;
- `check-final`'s utilization on r23's final database, still to be built: its global-route
  database stands at 56.3% of the core (band 52 to 56), and the area pass, which took release
  1.1 from 56.3% to 55.7%, is no longer part of the final database.

The flow SDC's setup uncertainty on the SRAM clock pins left the list once sign-off had timed
r21's ECO database, which was built with it.

| Class (sign-off, worst of the four modes) | r14 routed (release 1.0) | r17 routed | r18 (r17 with the ECO passes) | r18c (r18 with the area pass) | r21 ECO pass 1 (timing checks only) |
|---|---|---|---|---|---|
| Setup, SS | -38.9 ps, 41 endpoints | -45.5 ps, 82 endpoints | +16.5 ps | +6.2 ps | +23.2 ps |
| Hold | -9.7 ps FF, 39 endpoints | -12.7 ps FF, 86 endpoints | +8.5 ps FF | +4.9 ps FF | +2.1 ps FF |
| Clock slew, TT | 175.7 ps at 26 pins | 67.3 ps at 2 lockup latches | 35.7 ps | 35.3 ps (limit 60) | 42.0 ps (the run's clock slew figure) |
| Data slew | 0.383 ns SS at 62 pins | 0.406 ns SS at 55 pins | 0.271 ns FF, 0 pins over | 0.2993 ns SS (limit 0.3), 0 pins over | 0.274 ns SS, 0 pins over |
| Port skew, SS | 47.8 ps | 55.1 ps at one collar register | 46.4 ps | 45.0 ps (limit 53.3) | 51.3 ps |
| DRC, LVS, IR drop (VDD / VSS) | clean, 1.17% | clean, 1.39% | clean, 1.40% / 1.43% | clean, 1.39% / 1.43% | not run |
| Standard-cell area, utilization (check-final) | 55.7% | 56.0% | 11,939 um2, 56.3% | 11,683 um2, 55.7% | 11,942 um2, 56.3% |
| Own checks | all pass | not run as `make signoff` | all pass but `check-final` (utilization) | all pass | `check-final` only: all pass but utilization |

![floorplan of the final database (run r18c)](runs/images/r18c_floorplan.png)

The routed layout and the VDD drop map of r18c are runs/images/r18c_final_routing.png and
runs/images/r18c_ir_vdd.png; the worst setup and hold paths are in runs/r18c_worst_paths.txt.

## Releases

| Release | Commit | Database | Verdict | How to build |
|---|---|---|---|---|---|
| 1.1 | 3212d00 | run r18c: r17's routed base database with r18's ECO passes and the area pass | SIGNOFF PASS in all four modes, every own check passing | a clean checkout of 3212d00, `make signoff` (about 7 h 25 min on this machine's 15 cores, release 1.1's rebuild) |
| 1.0 | d4e9633 | run r14's routed database | SIGNOFF OPEN (setup -38.9 ps, hold -9.7 ps FF, data slew 0.383 ns) | a clean checkout of d4e9633, `make signoff` (3 h 55 min for r14) |

## Targets and results

Every figure below comes from the sign-off run of r18c (`make signoff` from a clean checkout of
110820e; runs/signoff.csv) or from its own checks, unless the row names another run. Release 1.1's
rebuild from an empty build folder gave the same figures (runs/release_1_1.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func, slow corner | 937.5 MHz (WNS >= 0) | setup +6.2 ps (func, capture and mbist SS) | r18c, 110820e |
| Hold, every corner | >= 0 | +4.9 ps (FF), +9.5 ps (TT), +10.6 ps (SS) | r18c, 110820e |
| Clock slew at TT | at most 60 ps | 35.3 ps, 0 of 13,036 pins over | r18c, 110820e |
| Port skew | within 53.3 ps of the mean | 44.8 ps SS in func (595 port registers), 45.0 ps in capture (665) | r18c, 110820e |
| Data slew | at most 0.3 ns | 0.2993 ns SS (at `place11951/Y`, which the area pass made smaller), 0.262 TT, 0.263 FF; no pin over | r18c, 110820e |
| Hit throughput | 1,000 events per kcycle | 1,000 | bench `test=workload`, r18c sign-off |
| Hit latency | at most 9 cycles | 8 | bench, r18c sign-off |
| Fill with k pending events | k+2 cycles (overhead 2) | 2 | bench, r18c sign-off |
| Size | planned 68,031 cells after synthesis, the 8-entry block (specification, Rates and sizes); first estimate about 49,000 | 69,787 cells after synthesis (r17's netlist); 78,669 placed | r18c, 110820e |
| Utilization | 54% (band 52 to 56) | 55.7% final (cells 11,683 um2, macros 15,449 um2) | r18c, check-final |
| Aspect ratio | about 4:3 | 1.332 (254.664 x 191.16 um core) | r18c, check-final |
| SLVT share | at most 32% of cells | 9.7% | r18c, check-final |
| Hold buffers | under 10% of cell area | 1.88% (2,864 buffers) | r18c, check-final |
| Scan chains | 16, equal within one flop | 16 of 803 and 804 flops, shift simulation passes | r18c, gatesim-scan |
| MBIST on the final netlist | every macro passes | all 13 pass; a planted fault fails its macro alone | r18c, gatesim-mbist |
| Pins | streams north in the transport engine's order; ring, TAP, scan, clocks, reset south | as specified | r18c, check-final |
| Routing layers | signals M1-M7, power M8-M9 | signals M2-M7; M8 and M9 carry only the grid | r18c, check-final |
| Power | at the workload's sustained window, one event per cycle with fills | 51.9 mW at SS, over a window at 406 events per kcycle (41% of the rate) | r18c, 110820e |
| Static IR drop | at most 2.4% at the workload's power | 1.39% VDD, 1.43% VSS, at the power of that window | r18c, 110820e |
| DRC, LVS | clean | clean (no antenna rules in the kit) | r18c, 110820e |
| Sign-off in func, shift, capture, mbist | SIGNOFF PASS | SIGNOFF PASS | r18c, 110820e |

Figures that rest on the SRAM macros are estimates, since the fakeram views have a typical corner
only. The run's record is runs/r18c_area.rst.

## RTL freeze

The RTL is frozen. The outline is a 254.664 x 191.16 um core in a 258.984 x 195.48 um die, and the
north edge carries the four streams in the transport engine's order: event, rate, miss request and
fill, each as its valid, its data from bit 0 upward, and its ready (488 pins at a 0.52 um pitch).
Both are fixed in flow/floorplan.mk and flow/floorplan.tcl and written down in the specification
(Floorplan and clocking). A later RTL change needs a reason from a report, a review or a failing
test.

One change was made after the freeze: the memory-test collars' control and check registers carry
`keep` (commit 3383f46), because flat synthesis had merged the registers of all thirteen collars
into one set that drove the east macros across the die (r08's global route, -272.6 ps). Two
timing changes were tried and taken back, since neither was better after the clock tree: the
merge rule's count sum as a prefix adder (r11) and the merger window loaded by enable (r12).
The prefix adder came back in r16. Once useful skew had moved into the tree step, the loop from a
window entry's count bits through a ripple sum to its own clock gate's enable led the tree at
-55.8 ps (r15), and no skew can move a loop. With the prefix adder the tree read -2.9 ps (r16).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | the RTL, one module per file; top module `ccc` |
| models/ | behavioural models of the two SRAM macros and of the kit cells that the RTL instantiates, for simulation |
| tb/ | the self-checking testbench, the reference model and the four-state check |
| gatesim/ | scan shift, four-state and TAP-driven MBIST simulations of a netlist |
| model/ | Murphi models of the miss, fill and writeback protocol (`make model`) |
| sdc/ | constraints, one file per mode on a common file |
| flow/ | the physical flow: ORFS settings by stage and the project's Tcl (floorplan, power grid, scan, clock, ECO, checks) |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
| tests/cases/ | the bad inputs that each own check must reject (`make probe-checks`) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs
the block off. It also uses OpenROAD-flow-scripts (in `$FLOW_HOME`) with OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout and, for `make model` only, rumur.

Synthesis keeps the RTL's own state encoding (`-nofsm`) since run r15. With the one-hot recoding of
`fill_state`, the command's `rtl` item could not pair the recoded register together with the flops
that Yosys merges, and r14's row for it was marked `tool:`. On the netlists of r15, r16, r17 and r18 both `rtl` and `equiv`
pass (`signoff run --only rtl,equiv`), so no item of the command stands open as a tool fault.

## Use

- `make ci` is the test command: the function checks of sign-off (lock, design, bench, coverage,
  mutants), the handshake test, the flow through placement with its checks, the early sign-off run
  on the placed database, the four-state simulation, the stall proof and the entry 3 test.
  `.ci/run` calls it.
- `make bench`, `make bench-run RUN=workload`, `make xcheck`: the testbench and the four-state run.
- `make model`: both protocol models (outside CI, about three minutes).
- `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`: the flow stages. A stage is
  rerun when the content of its scripts or an earlier stage changes. Detailed routing takes 75 to
  95 minutes on 14 threads at a peak of about 40 GB (r14, r16, r17). A whole `make signoff` from an empty build folder took
  3 h 55 min on 15 cores for r14, 1 h 48 min of it in routing at a peak of 39.5 GB. From a clean
  checkout over r17's build folder, `make signoff` (the ECO passes, the views, sign-off and the own
  checks) took 1 h 37 min for r18. Release 1.1's rebuild from an empty folder took 7 h 23 min of
  work on a slower day: base stages 3 h 16 min (detailed route 1 h 59 min), ECO round 1 h 32 min,
  area pass 1 h 49 min and sign-off with the own checks 46 min, at a peak of 40.6 GB.
- `make signoff` rebuilds to GDS, builds the hand-off views, runs the whole sign-off and then
  the project's own checks on the final netlist and database (`xcheck`, `check-floorplan`,
  `gatesim-scan`, `gatesim-x`, `gatesim-mbist`, `lockstep`, `check-final`, `handoff-check`), which measure
  what sign-off does not: scan shift, the four-state run, MBIST through the TAP, utilization,
  aspect ratio, SLVT share, hold buffer area, chain count and balance, pin edges and order, routing
  layers and the views. Every check runs whatever the others gave, and the target fails at the
  end if any failed. Logs and exit codes are in build/signoff.
- `make eco`: the ECO passes on the routed database, written as the `eco` variant, which is the
  final database (`FINAL_VARIANT=base` judges the base route alone). Each pass reads the last
  routed database with its own extraction, edits, saves, routes in fresh processes (up to four
  attempts; an attempt that stops in pin access releases the blocked cells' nets) and extracts;
  the round stops when its view passes, after at most three passes (flow/eco.mk). r18's two passes
  and the stopping third took about 75 minutes. `ECO_FIRST_PASS=N` goes on from the routed pass
  N-1 that a stopped round left in the `eco` variant.
- `make area`: the area pass on the ECO round's final database, written as the `area` variant,
  which `FINAL_VARIANT=area` judges; it is not part of the final database. It takes out
  hold buffers and sizes cells down inside the setup, hold and slew margins, routes and extracts as
  an ECO pass, and runs ECO passes after it while its view misses (at most two, flow/area.mk).
  r18c's area pass, its ECO pass and the stopping check took 1 h 17 min.
- `make -C flow area-table`: the final database's standard-cell area by kind, with the part of
  each kind that could be sized down or removed inside the margins (about five minutes).
- `make -C flow mode-view [CCC_SIGNOFF=build/signoff/ccc]`: the final database timed in each
  sign-off mode at each corner in sessions of their own, as a table beside a sign-off run's.
- `make -C flow image-floorplan`: the floorplan picture of the final database.
- `make lockstep`: the RTL and the synthesized netlist side by side under the bench, every flop
  and the flops that synthesis merged compared each cycle.
- `make integration CCC_SIGNOFF=build/signoff/NAME`: the integration figures
  (doc/integration_figures.rst) from the final database and a sign-off run.
- `make test-figures CCC_SIGNOFF=build/signoff/NAME`: Frigate-CCC test figures, the chains, the
  flops off them, the clock gates, the clock arrivals and tester windows and the gatesim results of
  the final database, timed with the sign-off run's parasitics. `TEST_PARASITICS=none
  TEST_RUN=NAME` reads a database without parasitics while it is being developed.
- `make prove-stall`: the proof that every slice of the pipeline's enables sees the stall of its
  cycle, with an RTL copy carrying one wrong next-state term that it must reject
  (tests/cases/README.rst, about a minute).
- `make test-entry3`: a block simulation that loads entry 3 of a write buffer through a fill's
  victim read and checks the data that the CD select returns from it, with an RTL copy whose
  select never takes entry 3 that it must reject (runs/entry3.rst, a few seconds).
  `make cover-entry3` reaches the same state by a SymbiYosys cover on the core (outside CI).
- `make test-handshake`: the bench's `resets` run, whose last part sweeps a core reset across ring
  writes and reads, with a monitor inside the block that fails when the core makes an access on a
  withdrawn request or the write data changes under the core's synchronized request, and a copy
  of the RTL with the handshake as before its repair, which it must reject (about 18 minutes, two
  Verilator builds side by side).
- `make probe-checks`: feeds each own check a bad input made from the final results (a swapped
  chain, an untied reset, a masked MBIST fail flag, a moved pin, a lifted macro) and passes only if
  every check rejects its input (tests/cases/README.rst).

## Hand-off views

`make handoff` builds them from the final database into build/flow/handoff (`WORK=` selects another
run), and `make handoff-check` reads each one back with OpenROAD, OpenSTA and KLayout:

| View | File |
|---|---|
| GDS with fill, as sign-off's DRC and LVS read it | ccc.gds |
| LEF abstract: outline, pins in the frozen order, obstructions on M1 to M7, supply pins on M8 and M9 | ccc.lef |
| Liberty in func mode at SS and FF, from the routed database and its parasitics | ccc_ss.lib, ccc_ff.lib |
| Final netlist, and one with the physical cells for chip-level LVS | ccc.v, ccc_physical.v |
| SPEF at the maximum and minimum RC corners (ASAP7 has one rule set, so they are equal) | ccc_max.spef, ccc_min.spef |
| SDC of every mode | sdc/ |
| Scan chains: DEF SCANCHAINS and a plain table | ccc_scan.def, ccc_scan.txt |

The integration notes (doc/integration.rst) and the test description for the chip test team
(doc/test.rst), with the figures measured on the final database for each (Frigate-CCC integration
figures and Frigate-CCC test figures), go with them.
