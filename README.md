# Frigate-CCC

Frigate-CCC is the congestion context cache and event merger of an 800 Gb/s RDMA NIC. It merges
congestion events per flow, looks each flow up in an 8-way cache of 2,048 contexts held in SRAM,
applies a fixed-point ECN rate-control update, sends a rate update to the transmit scheduler, and
fetches and writes back contexts over two streams to the host. It runs at 937.5 MHz in ASAP7 with
13 SRAM macros, full scan, memory BIST and a TAP. **The block is not signed off.**

Release 1.0 is the routed database of run r14 (RTL 3383f46, flow
of commit d4e9633), judged by `make signoff` from a clean checkout of d4e9633: SIGNOFF OPEN,
with every own check passing. The open items, each in signoff/pending with its attempts, are:

- setup -38.9 ps at SS in the update loop (41 endpoints, TNS -0.41 ns) and hold -9.7 ps at FF
  (39 endpoints);
- clock slew 175.7 ps at TT (limit 60) at 26 flops of one bank write-buffer entry;
- data slew 0.383 ns at SS (limit 0.3) at 62 pins;
- the `rtl` item on r14's netlist, where synthesis had recoded `fill_state` one-hot. Synthesis
  keeps the RTL's encoding since r15, and the item passes on r15's netlist;
- the ECO round, whose route did not complete on r14, so the base variant is signed off;
- 68,749 cells after synthesis against the first estimate of 49,000; the planned size is now the
  8-entry block's 68,031 cells (r16).

The design and flow on main are those of run r17 (runs/r16_r17_closure.rst): the byte step of the
rate update loaded on the ungated clock, hold margin at global route where the loss is (the SRAM
inputs), gate copies and tck leaves no wider than 30 um, port budgets measured after the skew stage,
scan_in buffers, and an ECO round whose route attempts each start from its saved edits. r16 and r17
were both routed and run through `signoff run` (not a clean-checkout `make signoff`); neither is
signed off, and neither is better than r14 in every class, so there is no release 1.1:

| Class (sign-off, func unless named) | r14 routed (release 1.0) | r16 routed (7177f45) | r17 routed (1e688a3) | r17 with the ECO round |
|---|---|---|---|---|
| Setup, SS | -38.9 ps, 41 endpoints | -13.6 ps, 30 endpoints | -45.5 ps, 82 endpoints | -32.7 ps, 35 endpoints |
| Hold | -9.7 ps FF, 39 endpoints | -44.2 ps SS, input ports | -12.7 ps FF, 86 endpoints | -0.74 ps FF, 2 endpoints |
| Clock slew, TT | 175.7 ps at 26 pins | 126.5 ps at 13 pins | 67.3 ps at 2 lockup latches; flops 39.7 ps or less | 67.3 ps at 2 lockup latches |
| Data slew, SS | 0.383 ns at 62 pins | 0.486 ns at 2 pins | 0.406 ns at 55 pins | 0.404 ns at 51 pins |
| Port skew, SS | 47.8 ps | 73.9 ps (a skewed port register) | 55.1 ps at one collar register | 57.7 ps at the same register |
| DRC, LVS, IR drop (VDD) | clean, 1.17% | clean, 1.18% | clean, 1.39% | clean, 1.40% |

The ECO round now routes. Its edits are saved, and each route attempt is a fresh process from them
that runs the router's own check first and routes with the clock tree's spacing rule taken off. On
r17's copy (29 Vt swaps, 275 hold buffers in the fillers' gaps, 552 nets) the first attempt stopped
on DRT-1231 and the second, with that cell's five nets released, routed to zero violations, and
`signoff run -D variant=eco` found DRC and LVS clean. No round has been run inside a clean-checkout
`make signoff FINAL_VARIANT=eco`, and no run is better than r14 in every class (port skew and the
worst data slew are not), so there is no release 1.1. Release 1.0 is therefore still r14,
rebuilt from commit d4e9633.

![routed block (run r14)](runs/images/r14_final_routing.png)

## Targets and results

Every figure below comes from the sign-off run of r14 (`make signoff` at d4e9633, runs/signoff.csv)
or from its own checks, unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func, slow corner | 937.5 MHz (WNS >= 0) | setup -38.9 ps, 41 endpoints, TNS -0.41 ns | r14, d4e9633 |
| | placed within 5% of the period (>= -53 ps) | -76.3 ps placed (ideal clocks), -0.28 ps after the tree, -31.6 ps at global route | r14 flow logs |
| Hold, fast corner | >= 0 | -9.7 ps, 39 endpoints | r14, d4e9633 |
| Clock slew at TT | at most 60 ps | 175.7 ps at 26 pins | r14, d4e9633 |
| Port skew | within 53.3 ps of the mean | 47.8 ps | r14, d4e9633 |
| Hit throughput | 1,000 events per kcycle | 1,000 | bench `test=workload`, r14 sign-off |
| Hit latency | at most 9 cycles | 8 | bench, r14 sign-off |
| Fill with k pending events | k+2 cycles (overhead 2) | 2 | bench, r14 sign-off |
| Size | planned 68,031 cells after synthesis, the 8-entry block (specification, Rates and sizes); first estimate about 49,000 | 68,749 cells after synthesis (r14); 68,031 (r16); 69,800 (r17) | r14, d4e9633; r16 and r17 synthesis |
| Utilization | 54% (band 52 to 56) | 55.7% final | r14, check-final |
| Aspect ratio | about 4:3 | 1.332 (254.664 x 191.16 um core) | r14, check-final |
| SLVT share | at most 32% of cells | 7.8% | r14, check-final |
| Hold buffers | under 10% of cell area | 1.97% (3,095 buffers) | r14, check-final |
| Scan chains | 16, equal within one flop | 16 of 803 and 804 flops, shift simulation passes | r14, gatesim-scan |
| MBIST on the final netlist | every macro passes | all 13 pass; a planted fault fails its macro alone | r14, gatesim-mbist |
| Pins | streams north in the transport engine's order; ring, TAP, scan, clocks, reset south | as specified | r14, check-final |
| Routing layers | signals M1-M7, power M8-M9 | signals M2-M7; M8 and M9 carry only the grid | r14, check-final |
| Power | at the workload | 51.0 mW at SS | r14, d4e9633 |
| Static IR drop | at most 2.4% at the workload's power | 1.17% VDD, 1.40% VSS | r14, d4e9633 |
| DRC, LVS | clean | clean (no antenna rules in the kit) | r14, d4e9633 |
| Sign-off in func, shift, capture, mbist | SIGNOFF PASS | SIGNOFF OPEN: slack, clocks, electrical, rtl | r14, d4e9633 |

Figures that rest on the SRAM macros are estimates, since the fakeram views have a typical corner
only. The run's record is runs/r13_r14_closure.rst, with its drop map in runs/images.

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
that Yosys merges, and r14's row for it was marked `tool:`. On the netlists of r15, r16 and r17 both `rtl` and `equiv`
pass (`signoff run --only rtl,equiv`), so no item of the command stands open as a tool fault.

## Use

- `make ci` is the test command: the function checks of sign-off (lock, design, bench, coverage,
  mutants), the flow through placement with its checks, the early sign-off run on the placed
  database and the four-state simulation. `.ci/run` calls it.
- `make bench`, `make bench-run RUN=workload`, `make xcheck`: the testbench and the four-state run.
- `make model`: both protocol models (outside CI, about three minutes).
- `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`: the flow stages. A stage is
  rerun when the content of its scripts or an earlier stage changes. Detailed routing takes 75 to
  95 minutes on 14 threads at a peak of about 40 GB (r14, r16, r17). A whole `make signoff` from an empty build folder took
  3 h 55 min on 15 cores for r14, 1 h 48 min of it in routing at a peak of 39.5 GB.
- `make signoff` rebuilds to GDS, builds the hand-off views, runs the whole sign-off and then
  the project's own checks on the final netlist and database (`xcheck`, `check-floorplan`,
  `gatesim-scan`, `gatesim-x`, `gatesim-mbist`, `lockstep`, `check-final`, `handoff-check`), which measure
  what sign-off does not: scan shift, the four-state run, MBIST through the TAP, utilization,
  aspect ratio, SLVT share, hold buffer area, chain count and balance, pin edges and order, routing
  layers and the views. Every check runs whatever the others gave, and the target fails at the
  end if any failed. Logs and exit codes are in build/signoff.
- `make -C flow eco CCC_ECO_SPEF=...`: a repair round on the routed database, written as the `eco`
  variant; `make signoff FINAL_VARIANT=eco` signs it off. The edits are saved first, and each route
  attempt (up to four) is a fresh process from them, run after the router's own check. It routed
  on r17's copy in its second attempt; the default is still the base variant, because no
  clean-checkout `make signoff` has yet judged the round.
- `make lockstep`: the RTL and the synthesized netlist side by side under the bench, every flop
  and the flops that synthesis merged compared each cycle.
- `make integration CCC_SIGNOFF=build/signoff/NAME`: the integration figures
  (doc/integration_figures.rst) from the final database and a sign-off run.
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
(doc/test.rst) go with them.
