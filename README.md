# Frigate-CCC

Frigate-CCC is the congestion context cache and event merger of an 800 Gb/s RDMA NIC. It merges
congestion events per flow, looks each flow up in an 8-way cache of 2,048 contexts held in SRAM,
applies a fixed-point ECN rate-control update, sends a rate update to the transmit scheduler, and
fetches and writes back contexts over two streams to the host. It runs at 937.5 MHz in ASAP7 with
13 SRAM macros, full scan, memory BIST and a TAP. **Release 1.2 is commit 3f6903e. Its database is
run r23's final database: the base route with two ECO passes. `make signoff` on it gives SIGNOFF
PASS in func, shift, capture and mbist, and `signoff run signoff/ccc.toml --release` passes. Every
own check passes but one: `check-final` reads a utilization of 56.4% of the core, over the band
of 52 to 56, which is listed open below.**
`make probe-checks` on its results rejected 13 of its 14 bad inputs; the stage-digest probe is a
listed miss, since the digest script rejected the cut GDS with a message that the probe does not
accept (below).

Release 1.2's RTL repairs the ring handshake across a core reset: in release 1.1 a core reset that
falls between the core's register access and the ring node's view of the acknowledge makes the
core repeat the access with the read word as its write data, so any writable register, ECC_INJECT
included, can take a mixed word (design review C37). Its power and static drop are taken over the
workload's window at the rated 1,000 events per kcycle with fills in it (C38); release 1.1's were
taken at 406 events per kcycle. r23 was built from an empty build folder in clean clones of main,
whose stage inputs have the content of 3f6903e's (its tree stage's results were rebuilt once in a
folder of their own and put back, as its record tells); `make signoff` from a clean checkout of 3f6903e
into an empty build folder has not been run as a whole. The run is told in its record
(runs/r23.rst), the runs before it in theirs (runs/r19.rst to runs/r22.rst, runs/entry3.rst).

![routed layout of release 1.2 (run r23's final database)](runs/images/r23_final_routing.png)

The VDD drop map of the same sign-off is runs/images/r23_ir_vdd.png, and the worst setup and hold
paths are in runs/r23_worst_paths.txt.

The items open on main, each in signoff/pending:

- cells after synthesis against the first estimate of 49,000 (planned size 68,031, r16): 70,374 in
  r23 by sign-off's count (release 1.1: 69,787);
- `check-final`'s utilization: 56.4% of the core on r23's final database (band 52 to 56). The
  final database is the ECO round's; the area pass, which took release 1.1 from 56.3% to 55.7% by
  taking out hold buffers and sizing cells down, is not part of it, since its route and the ECO
  passes after it take two to three hours.

One own test misses, which is not a sign-off item: on r23's results `make probe-checks` reports
the stage-digest probe as MISSED. flow/stage_digest.py did reject the GDS cut at half its length,
but with "record header cut short at byte 63253188", since on r23's GDS the cut falls inside a
record header, and the probe accepts only "record at byte N runs past the end". The other 13
probes rejected their inputs.

The area pass (`make area`, flow/area.tcl, flow/area_recover.tcl, flow/area.mk) stays in the tree,
outside `make signoff` and CI; it made release 1.1's database at 3212d00, and its edits last ran on
r22's ECO database at 10b0a8c.

| Class (sign-off, worst of the four modes) | r14 routed (release 1.0) | r17 routed | r18 (r17 with the ECO passes) | r18c (r18 with the area pass) | r23 final (release 1.2) |
|---|---|---|---|---|---|
| Setup, SS | -38.9 ps, 41 endpoints | -45.5 ps, 82 endpoints | +16.5 ps | +6.2 ps | +24.7 ps |
| Hold | -9.7 ps FF, 39 endpoints | -12.7 ps FF, 86 endpoints | +8.5 ps FF | +4.9 ps FF | +9.8 ps FF |
| Clock slew, TT | 175.7 ps at 26 pins | 67.3 ps at 2 lockup latches | 35.7 ps | 35.3 ps (limit 60) | 33.5 ps |
| Data slew | 0.383 ns SS at 62 pins | 0.406 ns SS at 55 pins | 0.271 ns FF, 0 pins over | 0.2993 ns SS (limit 0.3), 0 pins over | 0.275 ns SS, 0 pins over |
| Port skew, SS | 47.8 ps | 55.1 ps at one collar register | 46.4 ps | 45.0 ps (limit 53.3) | 41.5 ps |
| DRC, LVS, IR drop (VDD / VSS) | clean, 1.17% | clean, 1.39% | clean, 1.40% / 1.43% | clean, 1.39% / 1.43% | clean, 1.22% / 1.44% at the rated window |
| Standard-cell area, utilization (check-final) | 55.7% | 56.0% | 11,939 um2, 56.3% | 11,683 um2, 55.7% | 11,994 um2, 56.4% |
| Own checks | all pass | not run as `make signoff` | all pass but `check-final` (utilization) | all pass | all pass but `check-final` (utilization) |

![floorplan of release 1.2 (run r23's final database)](runs/images/r23_floorplan.png)

The routed layout and the VDD drop map of release 1.1 (r18c) are
runs/images/r18c_final_routing.png and runs/images/r18c_ir_vdd.png.

## Releases

| Release | Commit | Database | Verdict | How to build |
|---|---|---|---|---|---|
| 1.2 | 3f6903e | run r23: its routed base database with two ECO passes | SIGNOFF PASS in all four modes and with `--release`; every own check passing but `check-final` (utilization) | a clean checkout of 3f6903e, `make signoff` (about 11 h on this machine's 15 cores, from r23's stage times: base stages 5 h 15 min with detailed route 3 h 36 min, ECO round 4 h 54 min, sign-off with the own checks about 1 h 5 min) |
| 1.1 | 3212d00 | run r18c: r17's routed base database with r18's ECO passes and the area pass | SIGNOFF PASS in all four modes, every own check passing | a clean checkout of 3212d00, `make signoff` (about 7 h 25 min on this machine's 15 cores, release 1.1's rebuild) |
| 1.0 | d4e9633 | run r14's routed database | SIGNOFF OPEN (setup -38.9 ps, hold -9.7 ps FF, data slew 0.383 ns) | a clean checkout of d4e9633, `make signoff` (3 h 55 min for r14) |

## Targets and results

Every figure below comes from release 1.2's sign-off run (`make signoff` in a clean clone of
main over r23's build folder, whose figures 3f6903e records in runs/signoff.csv) or from its own
checks, unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, slow corner | 937.5 MHz (WNS >= 0) | setup +24.7 ps (func, capture and mbist SS); TT +172.9 ps, FF +228.8 ps | r23, sign-off |
| Hold, every corner | >= 0 | +9.8 ps (FF), +16.0 ps (TT), +20.8 ps (SS) | r23, sign-off |
| Clock slew at TT | at most 60 ps | 33.5 ps, 0 of 13,075 pins over | r23, sign-off |
| Port skew | within 53.3 ps of the mean | 41.3 ps SS in func (629 port registers), 41.5 ps in capture (699) | r23, sign-off |
| Data slew | at most 0.3 ns | 0.2749 ns SS (at `wire19397/A`), 0.269 TT, 0.273 FF; no pin over | r23, sign-off |
| Hit throughput | 1,000 events per kcycle | 1,000 | bench `test=workload`, r23 sign-off |
| Hit latency | at most 9 cycles | 8 | bench, r23 sign-off |
| Fill with k pending events | k+2 cycles (overhead 2) | 2 | bench, r23 sign-off |
| Power window | one event per cycle with fills | 1,000 events per kcycle with 410 fills, 21,985 to 65,649 ns | bench `test=workload`, r23 sign-off |
| Size | planned 68,031 cells after synthesis, the 8-entry block (specification, Rates and sizes); first estimate about 49,000 | 70,374 cells after synthesis (sign-off's count); 80,193 logic cells in the final database | r23, sign-off and check-final |
| Utilization | 54% (band 52 to 56) | 56.4% final (cells 11,994 um2, macros 15,449 um2): over the band, open | r23, check-final |
| Aspect ratio | about 4:3 | 1.332 (254.664 x 191.16 um core) | r23, check-final |
| SLVT share | at most 32% of cells | 9.3% (7,472 of 80,193 logic cells) | r23, check-final |
| Hold buffers | under 10% of cell area | 2.48% (3,905 buffers, 293.0 um2) | r23, check-final |
| Scan chains | 16, equal within one flop | 16 of 805 and 806 flops, shift simulation passes | r23, gatesim-scan |
| MBIST on the final netlist | every macro passes | all 13 pass; a planted fault fails its macro alone | r23, gatesim-mbist |
| Pins | streams north in the transport engine's order; ring, TAP, scan, clocks, reset south | as specified | r23, check-final |
| Routing layers | signals M1-M7, power M8-M9 | signals M2-M7; M8 and M9 carry only the grid | r23, check-final |
| Power | at the workload's sustained window, one event per cycle with fills | 53.5 mW at SS | r23, sign-off |
| Static IR drop | at most 2.4% at the workload's power | 1.22% VDD (at `u_tag_ram_2`), 1.44% VSS (at `u_tag_ram_0`), at the power of that window | r23, sign-off |
| DRC, LVS | clean | clean (no antenna rules in the kit) | r23, sign-off |
| Sign-off in func, shift, capture, mbist | SIGNOFF PASS | SIGNOFF PASS | r23, sign-off and `--release` |

Figures that rest on the SRAM macros are estimates, since the fakeram views have a typical corner
only. The run's record is runs/r23.rst.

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
  `.ci/run` calls it; from a clean clone of 09f1cb9 with an empty home it took 37 min 31 s on
  15 cores and passed.
- `make bench`, `make bench-run RUN=workload`, `make xcheck`: the testbench and the four-state run.
- `make model`: both protocol models (outside CI, about three minutes).
- `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`: the flow stages. A stage is
  rerun when the content of its scripts or an earlier stage changes. Detailed routing took 75 to
  95 minutes on 14 threads at a peak of about 40 GB for r14, r16 and r17, and 3 h 36 min at 40.9 GB
  for r23's base. A whole `make signoff` from an empty build folder took
  3 h 55 min on 15 cores for r14, 1 h 48 min of it in routing at a peak of 39.5 GB. From a clean
  checkout over r17's build folder, `make signoff` (the ECO passes, the views, sign-off and the own
  checks) took 1 h 37 min for r18. Release 1.1's rebuild from an empty folder took 7 h 23 min of
  work on a slower day: base stages 3 h 16 min (detailed route 1 h 59 min), ECO round 1 h 32 min,
  area pass 1 h 49 min and sign-off with the own checks 46 min, at a peak of 40.6 GB. From an
  empty folder, r23's synthesis, floorplan, placement and tree stage were built again to their
  recorded digests (99 min to global route on 8 threads); the global-route database repeats its
  DEF, route guides and figures but not its bytes, and the stages after it were not built again
  (record of run r23).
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
  and the stopping third took about 75 minutes; r23's took 4 h 54 min, since each pass's route
  draws the 1,258 nets under the tree's non-default rule again with the edited ones. `ECO_FIRST_PASS=N` goes on from the routed pass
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
