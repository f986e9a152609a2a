Entry 3 of the write buffers
============================

r20 left open whether entry 3 of a bank's write buffer can ever be loaded. No run of the locked
testbench loads it, and the fault "the buffer's mux never takes entry 3" survived all 12 runs.
Entry 3 can be loaded, through the victim read of a fill, as the specification's Bank writes section
describes. We showed this with a cover on the core and with a simulation of the block, and the
simulation is now a CI test that the entry 3 fault fails.

How entry 3 is loaded
---------------------

A load takes entry 3 only when entries 0 to 2 are valid, none of them drains in that cycle, and the
load does not replace a buffered set. A bank drains in every cycle in which it is not read, so the
bank must be read in that cycle. An ordinary read of a bank with three entries stalls the pipeline,
and with it the load. The one read that does not wait is the victim read of a fill's second op.

The cycle before that read, the fill's first op is in CR and reads no bank, so one entry drains and
the write then at OUT takes its place. The buffer still holds three entries when the victim read
comes, and the write that arrives during it goes to entry 3. From an empty buffer, six hits on the
victim's bank must come just ahead of the fill. The first five are written up to the victim read,
and their reads keep the bank from draining while entries 0 to 2 are loaded.

Cover on the core
-----------------

``make cover-entry3`` runs SymbiYosys on ``ccc_core`` at 8 miss entries, from a core reset with
``scan_en`` low, in the setup of the stall proof: every other input is free (the SRAM read data
included), and registers behind clock gates are cut to free values. Two changes were needed.

- The init walk's set counter is cut as well. With the whole walk no op can issue before step
  257. We ran that once with ``skip 256`` and stopped it at ``Checking cover reachability in step
  256..`` after one minute in the solver, when ``yices-smt2`` held 5.9 GB. With the counter cut,
  the walk can end at step 2.
- The cover reads a copy of the write buffer whose entries are enable flops instead of flops
  behind the entry clock gates. The function is the same in functional mode. With the entries cut,
  the cover was reached at step 17 with ``lookup_match`` at ``0111``, three entries matching one set.
  The RTL never reaches that state, because a write to a buffered set replaces that entry.

The cover asks for ``entry_valid[3]`` in any bank. A first version that asked for the load enable
was reached at step 16 in a cycle with the reset asserted. That load clocks the entry while its
valid bit is cleared, so it does not count.

The cover is reached at step 18, and steps 0 to 17 were checked first, so 18 is the earliest step.
This matches the RTL. The SYNC answer transfers at step 2 at the earliest and the first event at
step 5. An event is in the issue register two steps after its transfer. Seven ops must issue ahead
of the fill, six hits on the victim's bank and the miss that the fill answers, so they occupy TR from
step 7 to 13. The fill's first op follows at 14 and its second at 15, which reaches CR at step 17.
The load is made in that cycle and entry 3 holds at step 18. The depth is therefore set to 19
steps.

The trace uses bank 6. Its last cycles:

==== ====================================== ================ ===============
Step Op in CR                               Load at OUT      Entries after
==== ====================================== ================ ===============
12   hit, read of bank 6                    hit, entry 0     0
13   hit, read                              miss, no write   0
14   hit, read                              hit, entry 1     0, 1
15   hit, read                              hit, entry 2     0, 1, 2
16   first fill op, no read, entry 1 drains hit, entry 1     0, 1, 2
17   second fill op, victim read            hit, entry 3     0, 1, 2, 3
==== ====================================== ================ ===============

In a second task, the copy of ``ccc_core`` makes the victim read stall like an ordinary read (the
held stall keeps it, and the second fill op is added to the ops that stall on entering CR). The
cover must then stay unreached through step 18, and it does (``Unreached cover statement at
ccc_core: u_entry3_cover.entry3_valid_any``, ``DONE (FAIL, rc=2)``). The cover over-approximates
through its cut registers and free SRAM data, so the simulation below confirms it on the real
design.

Test on the block
-----------------

``make test-entry3`` simulates ``ccc`` with the macro models (Icarus). After the SYNC answer it
installs eight flows in set 0x00 and one flow in each of the sets 0x08 to 0x30, each with a DATA
fill. Every one of these sets starts its search for an invalid way at way 0, so the hit lines all
lie in way 0 and way 0 of set 0x00 is the oldest line there. A ninth flow of set 0x00 then misses.
Six ACKs to the six other sets follow back to back (hits 1 to 6), and then a second ACK to the
fifth of them (hit 7). The fill of the missing flow is transferred five cycles after hit 1.
Counting from hit 1's transfer, bank 0 sees:

===== ========================================= ========================= =============
Cycle Op in CR                                  Load at OUT               Entries after
===== ========================================= ========================= =============
7     hit 4, read                               hit 1, entry 0            0
8     hit 5, read                               hit 2, entry 1            0, 1
9     hit 6, read                               hit 3, entry 2            0, 1, 2
10    first fill op, no read, entry 0 drains    hit 4, entry 0            0, 1, 2
11    second fill op, victim read of way 0      hit 5 (set 0x28), entry 3 0, 1, 2, 3
12    first pending op, no read, entry 0 drains hit 6, entry 0            0, 1, 2, 3
13-14 hit 7 (set 0x28) stalls, 0 and 1 drain                              2, 3
15    hit 7 reads bank 0, matches entry 3                                 2, 3
16    hit 7 in CD takes entry 3
===== ========================================= ========================= =============

The testbench records every load of entry 3 of bank 0. At every CD lookup that selects entry 3, the
buffer's ``lookup_data`` and the core's CD context must equal the recorded data. An ACK below the
byte step changes no rate, so every rate update must carry the rates that its flow's fill
installed. The test fails if entry 3 is never loaded or never selected, or if the 22 rate updates
are not all seen.

The target also builds a copy of the write buffer whose select never takes entry 3 (``if
(lookup_match[3])`` made ``if (1'b0)``) and requires that run to fail with the data message.

Results
-------

==================== ============================================================== =======
Run                  Result                                                         Time
==================== ============================================================== =======
cover, RTL           ``reached cover statement ... entry3_valid_any ... step 18``    43 s
cover, victim stalls ``DONE (FAIL, rc=2)``, cover unreached through step 18         49 s
test, RTL            ``ENTRY3 PASS: entry 3 of bank 0 loaded 1 times (set 28) and   3 s
                     selected 1 times with its data, 22 rate updates``
test, select fault   ``ERROR 800.03 ns: bank 0 buffer returns other data than entry
                     3 holds``, the CD context and the rate update of hit 7 wrong,
                     ``ENTRY3 FAIL: 3 errors``
==================== ============================================================== =======

We also ran the testbench once by hand on the cover's copy of the core whose victim read stalls.
It failed with ``ERROR 812.83 ns: entry 3 of bank 0 was never loaded``, so the test also catches a
change that makes entry 3 unreachable again. The target does not repeat that run.

The cover target takes 94 s on one thread, and its largest process peaked at 0.5 GB. The test
target takes 3 s for both builds and runs and is in ``make ci`` beside ``prove-stall``. The cover
target stays outside CI, because the test already fails if entry 3 is never loaded.

Entry 3 is therefore live. Its 136 flops per bank (128 data and 8 set bits) hold the write that
arrives during a victim read. The design review's row R1 names the ``evict`` run as its test, but
that run never loads entry 3, so ``test-entry3`` is the test that covers R1.

Not done
--------

- No unbounded proof was attempted, since the question is settled by a reachable state.
- The cover is bounded and over-approximate (cut registers, free tag and bank data, cut walk
  counter). Only the simulation shows the sequence on the real design.
- The simulation covers bank 0 and one read of entry 3. The other banks were not simulated, and
  the cover reached entry 3 in bank 6 only.
- The locked testbench, the ``signoff`` mutants and the netlist were not run. Sign-off's mutants
  run the locked testbench, which this work does not change, so a fault of the entry 3 kind still
  survives there.
- ``make ci`` as a whole was not run. Only ``test-entry3`` and ``cover-entry3`` were run.
