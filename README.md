# Frigate-CCC

Frigate-CCC is the congestion context cache and event merger of an 800 Gb/s RDMA NIC. It merges
congestion events per flow, looks each flow up in an 8-way cache of 2,048 contexts held in SRAM,
applies a fixed-point ECN rate-control update, sends a rate update to the transmit scheduler, and
fetches and writes back contexts over two streams to the host. It runs at 937.5 MHz in ASAP7 with
13 SRAM macros, full scan, memory BIST and a TAP. The block is not signed off: see the table and
signoff/pending.

![routed block (run r09)](runs/images/r09_final_routing.png)

No release is stated yet: release 1.0 will name the database of the closing `make signoff` run and its verdict.


## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func, slow corner | 937.5 MHz (WNS >= 0) | routed: setup -66.8 ps, 165 endpoints (sign-off) | r06, fd50e7b |
| | placed within 5% of the period (>= -53 ps) | placed: -41.5 ps, TNS -0.36 ns (ideal clocks); -20.3 ps after the tree, -272.6 ps at global route (memory-test collars, see r08) | r08, 83ce0a6 |
| Hold, fast corner | >= 0 | +2.0 ps (sign-off) | r06, fd50e7b |
| Hit throughput | 1,000 events per kcycle | 1,000 | bench `test=workload`, 83ce0a6 |
| Hit latency | at most 9 cycles | 8 | bench, 83ce0a6 |
| Fill with k pending events | k+2 cycles (overhead 2) | 2 | bench, 83ce0a6 |
| Size | about 49,000 cells | 70,435 cells after synthesis at 8 miss entries | r08, 83ce0a6 |
| Utilization | 54% | 53.3% placed, 56.0% final | r06, fd50e7b |
| Aspect ratio | about 4:3 | 1.332 (254.664 x 191.16 um core) | r06 |
| SLVT share | at most 32% of cells | 8.0% | r06, check-final |
| Hold buffers | under 10% of cell area | 5.49% (8,764 buffers) | r06, check-final |
| Scan chains | 16, equal within one flop | 16 of 763 and 764 flops, shift simulation passes (r06); 783 and 784 placed (r08) | r06, gatesim-scan; r08 |
| MBIST on the final netlist | every macro passes | all 13 pass; a planted fault fails its macro alone | r06, gatesim-mbist |
| Pins | streams north in the transport engine's order; ring, TAP, scan, clocks, reset south | as specified | r06, check-final |
| Routing layers | signals M1-M7, power M8-M9 | signals M2-M7; M8 and M9 carry only the grid, fed from the bumps | r06, check-final |
| Static IR drop | at most 2.4% at the workload's power | 2.77% VDD, 2.63% VSS at 50.1 mW | r06, sign-off |
| DRC, LVS, antennas | clean | clean | r06, sign-off |
| Sign-off in func, shift, capture, mbist | SIGNOFF PASS | open: slack, clocks, electrical, ir | r06, sign-off |

Figures that rest on the SRAM macros are estimates, since the fakeram views have a typical corner
only. Run r06 carries the RTL of fd50e7b; the RTL has changed since for timing and for the flush
guarantee, and has been placed (r08) but not yet routed.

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

## Use

- `make ci` is the test command: the function checks of sign-off (lock, design, bench, coverage,
  mutants), the flow through placement with its checks, the early sign-off run on the placed
  database and the four-state simulation. `.ci/run` calls it.
- `make bench`, `make bench-run RUN=workload`, `make xcheck`: the testbench and the four-state run.
- `make model`: both protocol models (outside CI, about three minutes).
- `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`: the flow stages. A stage is
  rerun when the content of its scripts or an earlier stage changes. Detailed routing takes about
  two hours on 8 threads and 35 GB.
- `make signoff` rebuilds to GDS, builds the hand-off views, runs the whole sign-off and then
  the project's own checks on the final netlist and database (`xcheck`, `check-floorplan`,
  `gatesim-scan`, `gatesim-x`, `gatesim-mbist`, `check-final`, `handoff-check`), which measure
  what sign-off does not: scan shift, the four-state run, MBIST through the TAP, utilization,
  aspect ratio, SLVT share, hold buffer area, chain count and balance, pin edges and order, routing
  layers and the views. Every check runs whatever the others gave, and the target fails at the
  end if any failed. Logs and exit codes are in build/signoff.
- `make -C flow eco CCC_ECO_SPEF=...`: a repair round on the routed database, written as the `eco`
  variant; sign-off reads it with `-D variant=eco`.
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
