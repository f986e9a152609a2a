Frigate-CCC test
================

The block is tested by full scan over 16 chains and by a memory BIST that runs March C- on all 13
SRAM macros in parallel. A 4-bit IEEE 1149.1 TAP sets scan mode, starts the memory test and reads
each macro's result. Scan shift runs at 100 MHz and capture at 937.5 MHz, both on the ``clk`` pin,
and the memory test runs at 937.5 MHz. Every figure taken from a run names it. The figures of
the database that ships with this note (chain lengths, cell counts, clock arrivals, tester windows
and the netlist simulations' results) are measured on that database and kept in Frigate-CCC test
figures, whose first line names the database and the parasitics that they were measured with. The
TAP, the memory-test controller and the collars have not changed in function since r06.

Test pins
---------

=================================== ==============================================================
Pin                                 Use in test
=================================== ==============================================================
``clk``                             shift clock (10 ns), capture and memory-test clock (1.06667 ns)
``rst_n``                           core reset, held high through scan, applied after every
                                    memory test
``ring_clk``, ``ring_rst_n``        ring clock is unused in scan mode and held low, ring reset is
                                    held high through scan and applied after it
``tck``, ``tms``, ``tdi``, ``tdo``  TAP at 50 MHz, ``tck`` stopped during shift and capture
``trst_n``                          TAP reset, low at power-up
``scan_en``                         high for shift, low for capture, drives the SE pin of every
                                    scan cell and clock gate
``scan_in[i]``, ``scan_out[i]``     input and output of chain i (0 to 15)
=================================== ==============================================================

All of them sit on the south edge. The integration notes (Outline and pins) give the channel of
each.

The constraints give the TAP and scan ports 40% of their period, counted from the mean clock
arrival at the registers at the slow corner. An input may therefore change from the mean arrival
to 40% of the period after it, and an output is valid from 60% of the period after the mean
arrival until the mean arrival after the next edge. For ``clk`` the mean is taken over its ungated
and gated registers together. The arrivals move with the clock tree from run to run, so the
windows are measured on each database. We place the tester edges inside them:

=================== ======= ====================================
Signals             Period  Tester edge
=================== ======= ====================================
``scan_in``         10 ns   driven 2 ns after ``clk`` rises
``scan_out``        10 ns   strobed 9 ns after ``clk`` rises
``tms``, ``tdi``    20 ns   driven 4 ns after ``tck`` rises
``tdo``             20 ns   strobed 18 ns after ``tck`` rises
=================== ======= ====================================

The mean arrivals of the shipped database, its windows and each edge's margin are given in
Frigate-CCC test figures (Clock arrival and tester windows). The mean that the shift constraints
count leaves out the registers behind clock gates, because the timer takes no rising clock edge
through a clock gate while ``scan_en`` is held at 1, so the scan windows are given there for both
means. That document is not written when an edge falls outside any of its windows.

No mode times a change of ``scan_en``, because every mode holds it constant. It is therefore
changed only while ``clk`` is low, at least one shift period (10 ns) before the next rising edge.

TAP
---

The controller is the standard 16-state machine. ``tms`` and ``tdi`` are sampled on the rising
edge of ``tck``, and ``tdo`` changes on the falling edge. Outside Shift-IR and Shift-DR, ``tdo`` is
driven low, never left floating. A new instruction, scan mode or start level takes effect on the
rising edge that leaves Update-IR or Update-DR. The block has no boundary-scan register.

The instruction register is 4 bits long and shifts from bit 0. Capture-IR loads 0001, and reset
and every rising edge in Test-Logic-Reset select IDCODE.

=============== ====== ======== ==================================================================
Instruction     Code   Length   Data register
=============== ====== ======== ==================================================================
IDCODE          0001   32       device identification
SCAN_CONFIG     0010   1        scan mode
MBIST_START     0011   1        memory-test start level
MBIST_STATUS    0100   131      memory-test results, read only
BYPASS          1111   1        bypass, also selected by every unlisted code
=============== ====== ======== ==================================================================

Every data register shifts toward bit 0, which drives ``tdo``, and takes ``tdi`` at its highest
bit, so an n-bit register returns ``tdi`` after n shifts.

=============== ======== ============================================= ===========================
Register        Bits     Capture-DR loads                              Update-DR
=============== ======== ============================================= ===========================
IDCODE          31:0     0x1CCC0001                                    no effect
SCAN_CONFIG     0        the current scan mode                         bit 0 sets scan mode
MBIST_START     0        the current start level                       bit 0 sets the start level
MBIST_STATUS    130:0    the results while the synchronized done is    no effect
                         high, all zeros otherwise
BYPASS          0        0                                             no effect
=============== ======== ============================================= ===========================

======= ============ ========= ===========================================
Bits    Field        Value     Note
======= ============ ========= ===========================================
31:28   version      0x1
27:12   part number  0xCCC0
11:1    manufacturer 0x000     no JEDEC code is assigned to the block
0       fixed        1
======= ============ ========= ===========================================

Scan mode has a single effect. While it is high, the test clock multiplexer ``u_ring_clk_mux``
clocks the ring domain from ``clk`` instead of ``ring_clk``. The start level is described under
Memory test.

Reset and power-up
~~~~~~~~~~~~~~~~~~

``trst_n`` resets the TAP asynchronously, with ``tck`` stopped if need be, to Test-Logic-Reset with
IDCODE selected, scan mode and start level low and ``tdo`` low. It must be low while the supplies
come up, for at least 20 ns, because scan mode is unknown until the TAP is reset and the ring
domain may then run from ``clk``. The release passes through a two-flop synchronizer on ``tck``
(``u_tap_rst_sync``). The TAP leaves reset after the second rising edge of ``tck`` following the
rise of ``trst_n`` and samples ``tms`` from the third, so ``tms`` is held high for those two edges.

Without ``trst_n``, five cycles with ``tms`` high reach Test-Logic-Reset from any state. Scan
mode and the start level are cleared at the next rising edge in that state, so a reset by ``tms``
is five cycles with ``tms`` high and one with ``tms`` low, which also moves to Run-Test/Idle.

The TAP's done synchronizer (``u_tap.u_done_sync``) has no reset. It follows the core's all-done
flag, which a core reset clears, so MBIST_STATUS is meaningful only after the first core reset and
two ``tck`` edges. MBIST_STATUS is captured with the core out of reset, because a core reset
clears the results and the all-done flag while the TAP's synchronized done can still read high for
two ``tck`` edges, and a capture in that window may load a mix of old and cleared bits.

TAP sequences
~~~~~~~~~~~~~

One row is one ``tck`` cycle. ``tms`` and ``tdi`` are sampled at the rising edge that ends the row,
and ``tdo`` is strobed before that edge. The state is the one in which the row is spent.

Sequence A, TAP reset after ``trst_n`` rises:

===== ================== ===== ===== ===== ==============================================
Cycle State              TMS   TDI   TDO   Note
===== ================== ===== ===== ===== ==============================================
1     Test-Logic-Reset   1     0     0     held by the reset synchronizer
2     Test-Logic-Reset   1     0     0     TAP leaves reset after this edge
3     Test-Logic-Reset   0     0     0     to Run-Test/Idle
===== ================== ===== ===== ===== ==============================================

Sequence B, instruction scan from Run-Test/Idle of code c3..c0, shifted c0 first:

===== ================== ===== ===== ===== ==============================================
Cycle State              TMS   TDI   TDO   Note
===== ================== ===== ===== ===== ==============================================
1     Run-Test/Idle      1     0     0
2     Select-DR-Scan     1     0     0
3     Select-IR-Scan     0     0     0
4     Capture-IR         0     0     0     0001 is loaded at this edge
5     Shift-IR           0     c0    1
6     Shift-IR           0     c1    0
7     Shift-IR           0     c2    0
8     Shift-IR           1     c3    0
9     Exit1-IR           1     0     0
10    Update-IR          0     0     0     the instruction takes effect at this edge
===== ================== ===== ===== ===== ==============================================

Sequence C, data scan of n bits d(n-1)..d(0) from Run-Test/Idle, with d(0) shifted first:

========= ================== ===== ====== ====== ==============================================
Cycle     State              TMS   TDI    TDO    Note
========= ================== ===== ====== ====== ==============================================
1         Run-Test/Idle      1     0      0
2         Select-DR-Scan     0     0      0
3         Capture-DR         0     0      0      the register is captured at this edge
i+4       Shift-DR           0     d(i)   q(i)   i from 0 to n-2, q(i) is bit i of the captured
                                                 value
n+3       Shift-DR           1     d(n-1) q(n-1)
n+4       Exit1-DR           1     0      0
n+5       Update-DR          0     0      0      scan mode or start level changes at this edge
========= ================== ===== ====== ====== ==============================================

Both sequences end in Run-Test/Idle. In bit strings below, the first character is the first
cycle. An instruction scan is then ``tms`` = ``1100000110`` with ``tdi`` = ``0000`` c0 c1 c2 c3
``00``, and a 1-bit data scan is ``tms`` = ``100110``. Note that a third cycle with ``tms`` high
after Run-Test/Idle goes to Test-Logic-Reset, which stops a running memory test.

After sequence A, a 32-bit data scan reads IDCODE. With ``tdi`` low, ``tdo`` gives
``10000000000000000011001100111000`` in cycles 4 to 35.

Memory test
-----------

The controller ``u_mbist`` issues one access per ``clk`` cycle and broadcasts it to the 13 SRAM
wrappers. Each wrapper registers the broadcast in a collar stage next to its macro, and while the
collar select is high, its multiplexers give the macro inputs to the collar instead of the core.
The read data are compared with the expected background in the cycle after the read. Each
wrapper keeps its own done flag, fail flag and first failing address, which are cleared when a
test starts and held until the next start or core reset.

The algorithm is March C- with solid backgrounds (every bit of a word 0, or every bit 1):

======== ========= =========== =========
Element  Order     Operations  Accesses
======== ========= =========== =========
0        up        w0          256
1        up        r0, w1      512
2        up        r1, w0      512
3        down      r0, w1      512
4        down      r1, w0      512
5        up        r0          256
total                          2,560
======== ========= =========== =========

A completed test leaves every word at zero, which is a valid empty tag word. Because the
backgrounds are solid, faults that need opposite values in neighbouring bits of one word are not
targeted.

Test length
~~~~~~~~~~~

The start level crosses to ``clk`` through a two-flop synchronizer (``u_mbist.u_start_sync``). We
count edges of ``clk`` from edge a, the first one after the Update-DR edge that raised the level:

================= ========================================================================
``clk`` edge      Event
================= ========================================================================
a                 the level enters the first synchronizer stage
a+1               synchronized level high, rising edge detected
a+2               collar select high, ports blocked, result clear issued
a+3               first access in the controller's issue register
a+4               first access in the collar stage, results cleared
a+5               first access at the macros (w0 at address 0)
a+2564            last access at the macros (r0 at address 255), 2,559 cycles later
a+2565            last compare written, each macro's done flag set
a+2566            all-done flag set in the controller
================= ========================================================================

All-done is therefore set 2,566 cycles after edge a, at most 2,567 periods (2,738 ns at
937.5 MHz) after the Update-DR edge. It reaches the TAP through ``u_tap.u_done_sync``, which takes
two more ``tck`` edges. With one ``tck`` period added for metastability in the first stage, the
Capture-DR edge of MBIST_STATUS must come at least 2,567 ``clk`` periods plus three ``tck`` periods
after the Update-DR edge of MBIST_START. At 937.5 MHz and 50 MHz that is the 140th ``tck`` edge,
which leaves at least 127 cycles in Run-Test/Idle between the MBIST_STATUS instruction scan and
the status read. The procedure below uses 130.

These edges were checked on the RTL and on the final netlist of r06, in the ``gatesim-mbist``
bench with a counter of ``clk`` edges added beside it. Both gave edge a = 955, collar select at
957, the first macro access at 960, the last at 3519 (2,560 accesses of ``u_bank_ram_0``, 1,280
writes and 1,280 reads) and all-done at 3521, 2,736.7 ns after the level rose. The same bench,
driven with the vectors of the procedure below, read a passing status with 126 cycles in
Run-Test/Idle and all zeros with 125, on the RTL at five phases of ``clk`` against ``tck`` and on
the r06 netlist at one. Neither run has been repeated on a later netlist.

Status register
~~~~~~~~~~~~~~~

Bit 0 of MBIST_STATUS is the synchronized all-done. Macro m has bits 10m+1 (done), 10m+2 (fail)
and 10m+10 to 10m+3 (first failing address, most significant bit first). The macro cell is
``u_mem`` inside each wrapper (``u_tag_ram_0.u_mem`` in the netlist).

=== ================ ===================== ========== ====== ====== ========================
m   Wrapper          Contents              Words      Done   Fail   First failing address
=== ================ ===================== ========== ====== ====== ========================
0   ``u_tag_ram_0``  tags of ways 0 and 1  256 x 64   1      2      10:3
1   ``u_tag_ram_1``  tags of ways 2 and 3  256 x 64   11     12     20:13
2   ``u_tag_ram_2``  tags of ways 4 and 5  256 x 64   21     22     30:23
3   ``u_tag_ram_3``  tags of ways 6 and 7  256 x 64   31     32     40:33
4   ``u_bank_ram_0`` contexts of way 0     256 x 128  41     42     50:43
5   ``u_bank_ram_1`` contexts of way 1     256 x 128  51     52     60:53
6   ``u_bank_ram_2`` contexts of way 2     256 x 128  61     62     70:63
7   ``u_bank_ram_3`` contexts of way 3     256 x 128  71     72     80:73
8   ``u_bank_ram_4`` contexts of way 4     256 x 128  81     82     90:83
9   ``u_bank_ram_5`` contexts of way 5     256 x 128  91     92     100:93
10  ``u_bank_ram_6`` contexts of way 6     256 x 128  101    102    110:103
11  ``u_bank_ram_7`` contexts of way 7     256 x 128  111    112    120:113
12  ``u_pend_ram``   pending lists         256 x 128  121    122    130:123
=== ================ ===================== ========== ====== ====== ========================

The first failing address is that of the first read, in test order, whose data differed from the
expected word, and reads zero for a macro that passed. A cell stuck at 1 fails the r0 of element
1 at its own address, and a cell stuck at 0 the r1 of element 2, so a single stuck cell reports its
address. For a pass, every done bit is 1 and every other bit 0. Read from ``tdo``, that is a 1
followed by the 10-bit group ``1000000000`` thirteen times, or 0x002008020080200802008020080200803
with bit 0 on the right.

Procedure
~~~~~~~~~

The block must be idle when the test starts. After a core reset it is, since ``event_ready`` stays
low until the host answers the SYNC request. Scan mode must be low, which it is after a TAP reset.

1. Run ``clk`` at 937.5 MHz. Hold ``rst_n`` low for at least 4 ``clk`` cycles, ``trst_n`` low for
   at least 20 ns and, at power-up, ``ring_rst_n`` low for 4 ``ring_clk`` cycles. Hold
   ``event_valid``, ``fill_valid`` and ``scan_en`` low.
2. Release the resets and let the init walk finish, 257 ``clk`` edges after the release. Steps 3
   to 5 take 19 ``tck`` cycles (356 ``clk`` cycles), so they may start at the release.
3. Sequence A.
4. Instruction scan of MBIST_START: ``tms`` = ``1100000110``, ``tdi`` = ``0000110000``.
5. Data scan of 1 bit: ``tms`` = ``100110``, ``tdi`` = ``000100``, ``tdo`` = ``000000``. The start
   level rises at the last edge.
6. Instruction scan of MBIST_STATUS: ``tms`` = ``1100000110``, ``tdi`` = ``0000001000``.
7. 130 cycles in Run-Test/Idle, ``tms`` and ``tdi`` low.
8. Data scan of 131 bits with ``tdi`` low: ``tms`` = ``100``, 130 zeros, ``110``. Strobe ``tdo`` in
   cycles 4 to 134 against the status.
9. Instruction scan of MBIST_START, then a data scan of 1 bit with ``tdi`` = ``000000``. ``tdo``
   gives ``000100``, and the collar select falls.
10. Core reset: ``rst_n`` low for at least 4 ``clk`` cycles. The block then starts as after any
    core reset, with the init walk and the SYNC request.

Steps 3 to 9 take 311 ``tck`` cycles (6.22 us). The core reset in step 10 is required. The
controller's port block is set at the start and holds ``event_ready`` and ``fill_ready`` low and
the issue arbiter idle until the next core reset (STATUS bit 3 on the register ring shows it). The
core reset also clears the results, so they must be read before it.

A test stops without a result if the start level falls before all-done, whether by writing
MBIST_START to 0, by Test-Logic-Reset or by ``trst_n``. MBIST_STATUS then reads all zeros. A
stopped test may leave words of all ones, which decode as valid lines with dirty contexts, so the
core reset of step 10 is needed in that case too. A core reset during the test stops it as well. A
start level that is still high when a core reset ends does not start a test, so a second test
writes MBIST_START to 0 and then to 1.

Scan
----

Every flop of the block except those listed below is an SDFH scan cell, and the flow stitches the
cells into 16 chains equal in length within one cell, each taking the flops of its strip clock
group by clock group and beginning and ending on an ungated flop where that half of its strip has
one. The order of every chain, its lockup latches and its inverting outputs are in the scan-chain
definition (``ccc_scan.def``) and the scan table (``ccc_scan.txt``) of the delivered run. Lengths
and order change from run to run, so patterns must be generated from the netlist and chain file of
the run that is delivered.

The shipped database's number of scan cells and lockup latches and its chains, grouped where they
agree in length, ``scan_out`` phase, lockup latches and ring-domain cells, are given in
Frigate-CCC test figures (Scan chains), which also names any chain end behind a clock gate. A load
takes as many shifts as the longest chain has cells, and ATPG pads the shorter chains at the start
of each load.

Scan cells and inversion
~~~~~~~~~~~~~~~~~~~~~~~~

ASAP7's SDFH has a single output, QN, the inverse of the bit that the cell took at its last edge.
The flow connects each cell's QN to the SI of the next one, with nothing inverting in between
(lockup latches and the ``scan_out`` buffers pass the bit unchanged). A pattern writer needs
these rules:

- The cell at position k of a chain, counted from 1 at ``scan_in`` in the order of the chain file,
  holds the bit shifted in at ``scan_in`` when k is odd and its inverse when k is even.
- A bit leaves ``scan_out`` inverted once for each cell it passes. A chain of L cells therefore
  returns its ``scan_in`` stream L shifts later, unchanged for even L and inverted for odd L.
- A cell captured in position k reaches ``scan_out`` after L - k further shifts, inverted
  L - k + 1 times.
- Whether a cell's stored bit equals its RTL register or the inverse depends on the inverters that
  synthesis placed around it. Patterns are therefore generated from the final netlist, never
  written from RTL register values.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch (DLLx1) is put between two neighbours of a chain wherever the chain changes clock
domain or the two cells are more than 60 um apart. It is clocked from the clock net of the cell
that launches into it, is open while that clock is low, and is placed halfway between the two
cells. A bit launched at a rising edge passes the latch only at the next falling edge, so the
receiving cell has half a cycle of hold margin against the skew between distant or separate
branches of the tree. The ring domain's cells of a strip sit together in the middle of their
chain, at the far end of its climb, between two latches, so every chain starts and ends in the
``clk`` domain. A latch adds no shift cycle and is not counted in the chain length.

Flops not on the chains
~~~~~~~~~~~~~~~~~~~~~~~

The flow leaves out, by name, the flops that match the scan exclusion list of the floorplan
settings (``u_tap.*``, ``*_rst_sync.*`` and both stages of every level synchronizer):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Flops
     - Reason
   * - TAP (``u_tap``) with its done synchronizer
     - Asynchronous reset on ``trst_n``, for which ASAP7 has no scan cell. The TAP must also hold
       scan mode through shift and capture.
   * - Reset synchronizers ``u_core_rst_sync``, ``u_ring_rst_sync`` and ``u_tap_rst_sync``
     - Asynchronous reset. They must keep the core and the ring domain released through the test.
   * - Level synchronizers ``u_mbist.u_start_sync``, ``u_regs.u_req_sync`` and
       ``u_ring.u_ack_sync``
     - Both stages stay plain flops, so no scan multiplexer sits in the settling path.

The block's clock gates are ICG cells with their test enable on ``scan_en``, so every gated branch
clocks during shift. The counts of each group and of the clock gates in the shipped netlist are
given in Frigate-CCC test figures (Flops off the chains and clock gates).

Scan procedure
~~~~~~~~~~~~~~

Scan mode is set through the TAP and ``scan_en`` is a pin. The power-up resets come first, as in
step 1 of the memory-test procedure, with ``clk`` running at either period.

1. Hold ``rst_n``, ``ring_rst_n`` and ``trst_n`` high, ``scan_en`` low and ``ring_clk`` low.
2. Sequence A.
3. Instruction scan of SCAN_CONFIG: ``tms`` = ``1100000110``, ``tdi`` = ``0000010000``.
4. Data scan of 1 bit: ``tms`` = ``100110``, ``tdi`` = ``000100``, ``tdo`` = ``000000``. Scan mode
   rises at the last edge, and the ring domain is clocked from ``clk`` from then on. A second
   identical data scan may follow as a check, with ``tdo`` = ``000100``.
5. Two cycles in Run-Test/Idle, then stop ``tck`` low. From here until step 9, ``tck`` gets no
   edge and ``trst_n`` stays high.
6. Shift: with ``clk`` low, set ``scan_en`` high, then give as many ``clk`` pulses at 10 ns as the
   longest chain has cells, driving ``scan_in`` and strobing ``scan_out`` as in Test pins.
7. Capture: with ``clk`` low, set ``scan_en`` low and the pattern's primary inputs, wait 10 ns,
   then give one ``clk`` pulse, or two pulses 1.06667 ns apart for an at-speed pattern
   (launch and capture at 937.5 MHz). With ``clk`` low again, set ``scan_en`` high and wait 10 ns.
8. Repeat 6 and 7. The unload of each pattern is the load of the next.
9. Leave scan: set ``scan_en`` low, then hold ``trst_n`` low for at least 20 ns, which clears
   scan mode. Apply ``rst_n`` and ``ring_rst_n`` as at power-up, because scan leaves every
   register in the state of the last pattern and the SRAMs with arbitrary contents.

ATPG works with these conditions:

================================================== ============ ====================================
Pin or cell                                        Value        Reason
================================================== ============ ====================================
``rst_n``, ``ring_rst_n``, ``trst_n``              1            the reset synchronizers are not
                                                                scanned, and a TAP reset clears scan
                                                                mode
``tck``                                            0            the TAP holds scan mode
``ring_clk``                                       0            not used in scan mode
scan mode, ``u_tap.u_scan_mode_buf.u_buf/Y``       1            set in step 4
collar select, ``u_mbist.u_bist_mode_buf.u_buf/Y`` 0            capture is timed with it at 0, so
                                                                every pattern loads the cell behind
                                                                it (``u_mbist.active``) to make it 0
``scan_en``                                        1 in shift,
                                                   0 in capture
================================================== ============ ====================================

The SRAM macros have no scan bypass, so their read data are unknown to ATPG. The memory test
covers them. The level synchronizers ``u_regs.u_req_sync`` and ``u_ring.u_ack_sync`` take their
input from scan cells and hold, at capture, bits from the last shifts, while
``u_mbist.u_start_sync`` holds 0 because the start level is low. Because ``u_mbist.active`` is on a
chain, the collar select follows the shifted data during shift, and the collars may then write the
macros. This does not disturb the chains.

Simulations
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Run
     - Netlist
     - Result
   * - ``make gatesim-scan`` in ``make signoff``
     - final
     - Passes when every chain returns its input after as many shifts as it has cells, in phase
       for an even length and inverted for an odd one (GATESIM PASS).
   * - ``make gatesim-mbist`` in ``make signoff``
     - final
     - Passes when all 13 macros are done and passing, and a stuck cell in ``u_bank_ram_5`` at
       address 200 fails macro 9 alone, at address 200 (GATESIM PASS).
   * - ``make gatesim-x`` in ``make signoff``
     - final
     - Passes when no control output is unknown after reset (PASS).
   * - ``gatesim-mbist`` bench with a ``clk`` edge counter added
     - RTL and r06 final
     - The edges of the test length table.
   * - The memory-test procedure, cycle for cycle, with the tester edges of Test pins
     - RTL and r06 final
     - IDCODE and BYPASS read correctly, a passing status with 126 or more cycles in
       Run-Test/Idle, port block cleared by the core reset.
   * - Bench run ``tap``
     - RTL
     - TAP codes, SCAN_CONFIG in use, memory tests with three stuck cells, stopped tests
       (BENCH PASS).

All netlist runs are zero-delay. The result lines of the three ``make`` runs on the shipped
database's final netlist are given in Frigate-CCC test figures (Gate-level simulations), which
says so where no sign-off logs were given. The edge counter and the cycle-for-cycle bench ran on
the RTL and on the r06 final netlist only, beside the repository's benches and not as part of
them. Capture has not been simulated at gate level, and no ATPG patterns have been generated for
the block.
