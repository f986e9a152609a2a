Run r23: the ring handshake repaired across a core reset
=========================================================

A core reset that fell between the core's register access and the ring node's view of the
acknowledge made the core repeat the access with the read word as its write data. The RTL now
holds the access off during a core reset, keeps the acknowledge through it and has the node take
the read word only after the acknowledge has fallen (specification, Clocks and resets). r23 is the
layout of that RTL, built from an empty folder (/var/cache/ccc-build/r23) in a clean clone, with
8 threads for the stages and 14 for the detailed route. It takes the place of r22, whose area
pass never finished and whose build folder was lost with its machine.

RTL and bench
-------------

The change is in two files, ``ccc_regs`` (access gated by the core reset, the acknowledge without a
reset, falling only with the synchronized request, so ``read_hold`` loads once per access) and
``ccc_ring_node`` (``access_data`` takes the read word on the ring edge that sees the acknowledge
low, when the core's synchronized request is already low). No flop was added. The bench's
``resets`` run now ends with a core reset of four ``clk`` cycles swept across ring writes and reads
of RATE_AI and ALPHA_INIT at four phases of ``clk``, 4 to 24 ns after the edge that samples the
DATA beat. A write must leave the written value or the default, a read the value from before the
reset or the default, each access gets one response, and points that run the same handshake must
agree: a read must return the value from before the reset exactly where a write was cleared by it.
The bench cannot reach inside the block, so ``make test-handshake`` runs the same run with a
monitor inside it (an access while the node's request is low, outside a ring reset, or a change of
the write data under the core's synchronized request) and on an RTL copy with the old handshake:

=================================================== ============== ======================
``make test-handshake``, run ``resets``             RTL            old handshake copy
=================================================== ============== ======================
bench verdict                                       BENCH PASS     BENCH FAIL (10 errors)
accesses with the node's request low                0              30
write data changes under the synchronized request   0              337
=================================================== ============== ======================

The bench's own errors on the copy are reads that returned the default where a write at the same
point had been made before the reset, the read register having loaded again during it. On the RTL,
each quarter of the RATE_AI sweep had 19 to 22 reset points with both a write and a read, 12 to 15
of them with the access made before the reset and 6 or 7 after it. The ``resets`` run now takes
280,969 cycles (132,260 before).

What the bench does not see, found by hand-made mutants of the repair with the monitors
beside it:

- An acknowledge cleared by the core reset again, with the rest of the repair kept, passes all 12
  bench runs: a write made before the reset is made again after it, which looks at the ports like
  a write made only after the reset. Only the monitor of ``make test-handshake`` rejects it.
- The old node (read word loaded while the core's synchronized request is high) with the repaired
  core registers also passes all 12 runs, since the repaired core no longer samples the data after
  its access. Only the monitor rejects it.
- Access without the reset gate is caught by the sweep (RATE_AI, quarter 0, 4.5 ns).
- The sweep covers RATE_AI and ALPHA_INIT only. CONTROL, the counters, ECC_INJECT, both resets
  together at sub-cycle steps and scan mode are not swept. The node's wait for the acknowledge of
  an access cut off by a ring reset is never reached, since a ring reset of the minimum length
  outlasts the acknowledge.
- The acknowledge has no reset, so at power-up it clears only once the ring reset has held the
  request low; a core reset alone does not clear it.

Two flow faults on the new netlist
----------------------------------

Synthesis gave 70,387 cells (r22: 70,541), and ABC drove ``u_tap.scan_level`` from an inverter to
the scan-mode buffer and to a capture gate 110 um away. The net then had a held load pin among
other loads, and the resizer stopped on it twice with RSZ-3006:

- in the timing-driven global placement, since the wrapper buffers' input nets were held only
  when the buffer was their sole load. They are now held while they have up to three other loads
  (flow/setup.tcl, 90182e7);
- in the tree stage's repair_design, which releases those nets on purpose (r16 read 486 ps of
  slew on the held 120 um net). Each wrapper buffer with other loads on its input now first gets
  a BUFx2 feed buffer of its own beside it, so the net that repair sees has no held pin
  (flow/clock.tcl, b38deb2). On r23's placed database that put feed buffers on
  ``u_mbist.active`` and ``u_tap.scan_level``, and repair_design then buffered one net with two
  buffers.

Stages
------

=========================================== ============== ==============
Stage figure                                r22            r23
=========================================== ============== ==============
cells after synthesis                       70,541         70,387
synthesis to placement                      24 min         22 min
tree stage                                  27 min 40 s    41 min 29 s
port register delay cells (tree stage)      2              1
port registers late beyond 43.3 ps          15 (+63.9)     3 (worst 52.1 ps from the mean)
useful-skew delay cells                     not recorded   17
hold buffers after the tree                 2,997          3,002 (218.8 um2, 1.88%)
tree stage view (setup, hold)               not recorded   +4.49, +9.92 ps
global route: hold endpoints found          241            1,036
global route: hold buffers inserted         280            359
global route: setup WNS after the stage     -10.57 ps      -11.69 ps
global route: hold WNS after the stage      +5.44 ps       +2.23 ps
global route: setup TNS                     -0.093 ns      -0.112 ns
global route: overflow                      0              0
global route: time, peak                    22 min 23 s    34 min 15 s, 3.1 GB
=========================================== ============== ==============

The tree and the global route ran beside two bench builds and a test-figure run, which account for
part of their longer times.

Test figures and netlist simulations
------------------------------------

``make test-figures`` (new) measures the test description's run-specific figures from the final
database with a sign-off run's parasitics. Its committed output is a development reading of r23's
global-route database without parasitics, to be made again on the final database: 12,891 scan
cells and 24 lockup latches in 16 chains of 805 and 806 cells, 660 clock gates, 148 TAP, 6 reset
and 6 level synchronizer flops off the chains, and every tester edge inside its window. It stopped,
as it must, on a database with one scan input cut, on a missing database, on a missing sign-off
folder, on a database without a clock tree and on an arrival table that put ``tms`` outside its
window. Chain 0 begins on a gated flop (``u_core.g_bank[0].u_buffer.g_entry[2].data[0]``), since
the stitching falls back to a gated one where the strip half has no ungated flop. In shift mode
OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so the
project's own shift-mode timing (and the shift-mode mean arrival in the test figures) covers only
the 3,130 ungated registers; sign-off times the gated ones (its closing notes for ASAP7).

``make gatesim-scan``, ``gatesim-mbist`` and ``gatesim-x`` passed on r23's placed and global-route
netlists (1,612 shifts into 16 chains of 805 and 806 flops; all 13 macros passing and the planted
fault failing macro 9 alone; 10,386 checks of control outputs, none unknown). They are not the
final netlist's.

Detailed route
--------------

The detailed route started at 00:15 UTC on 14 threads, beside bench builds, a mutant run and the
test-figure runs. Its iterations left 33,116 (r22: 31,586) and 5,289 (r22: 4,543) violations, at
a peak of 38.5 GB. Its third iteration had reached half its work (4,700 violations) at 03:04 UTC
when it was stopped, because it could not have ended before the session had to land, and a CI
run of the landing commit needed the machine. The route has no database, so it runs again from
the global-route database (``make -C flow eco`` rebuilds only the route and what follows it).

What was not run on r23: the detailed route to its end, the ECO round, the area pass, power and
static drop at the workload's new window, ``make signoff``, the hand-off views, ``make
probe-checks`` and ``signoff run --release``. r23 has no final database.
