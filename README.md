# Frigate-CCC

Frigate-CCC is the congestion context cache and event merger of an 800 Gb/s RDMA NIC. It merges
congestion events per flow, looks each flow up in an 8-way cache of 2,048 contexts held in SRAM,
applies a fixed-point ECN rate-control update, sends a rate update to the transmit scheduler, and
fetches and writes back contexts over two streams to the host. It runs at 937.5 MHz in ASAP7 with
13 SRAM macros, full scan, memory BIST and a TAP. The block is not signed off: see the table and
signoff/pending.

![placed block (run r04)](runs/images/r04_place.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func, slow corner | 937.5 MHz (WNS >= 0) | placed WNS -152.3 ps (ideal clocks) | r04, 98610d4 |
| Hit throughput | 1,000 events per kcycle | 1,000 | bench `test=workload`, 98610d4 |
| Hit latency | at most 9 cycles | 8 | bench, 98610d4 |
| Fill with k pending events | k+2 cycles (overhead 2) | 2 | bench, 98610d4 |
| Size | about 49,000 cells | 69,508 cells at 8 miss entries (73,695 at 16) | r03d and r01 |
| Utilization | 54% | 53.3% | r04, 98610d4 |
| Aspect ratio | about 4:3 | 1.332 (254.66 x 191.16 um core) | r04, 98610d4 |
| SLVT share | at most 32% of cells | 6.4% (before timing closure) | r04, 98610d4 |
| Hold buffers | under 10% of cell area | 5.1%, trial on the r02 database, hold not closed | r05 |
| Scan chains | 16, equal within one flop | 16, 763 and 764 flops | r04, 98610d4 |
| Pins | streams on the north edge in order; ring, TAP, scan, clocks, reset south | as specified | r04, floorplan check |
| Routing layers | signals M1-M7, power M8-M9 | global route only (trial), no overflow | r05 |
| Static IR drop | 2.4% at the workload's power | not run | |
| Sign-off in func, shift, capture, mbist | SIGNOFF PASS | not run past placement | |

Figures that rest on the SRAM macros are estimates, since the fakeram views have a typical corner
only.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | the RTL, one module per file; top module `ccc` |
| models/ | behavioural models of the two SRAM macros and of the kit cells that the RTL instantiates, for simulation |
| tb/ | the self-checking testbench, the reference model and the four-state check |
| model/ | Murphi models of the miss, fill and writeback protocol (`make model`) |
| sdc/ | constraints, one file per mode on a common file |
| flow/ | the physical flow: ORFS settings by stage and the project's Tcl (floorplan, power grid, scan, clock, ECO, checks) |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |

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
- `make synth`, `floorplan`, `place`, `cts`, `route`, `final`: the flow stages; `make signoff`
  rebuilds to GDS and runs the whole sign-off.
