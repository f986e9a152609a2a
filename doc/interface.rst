Frigate-CCC interface
=====================

The block has four valid/ready streams on the core clock, a node on the chip's register ring, an
IEEE 1149.1 TAP and the scan ports. This document gives what is seen at the ports and registers,
and the outcome wherever two requests meet on one flow or resource. Word formats, the merge rule
and the update arithmetic are in the specification.

Ports
-----

====================== ===== ===== ========= ===========================================
Port                   Dir   Width Clock     Use
====================== ===== ===== ========= ===========================================
clk                    in    1               core clock, 937.5 MHz (10 ns in scan shift)
rst_n                  in    1               core reset, asynchronous assert
event_valid            in    1     clk       congestion event stream
event_data             in    98    clk
event_ready            out   1     clk
rate_valid             out   1     clk       rate updates to the transmit scheduler
rate_data              out   66    clk
rate_ready             in    1     clk
miss_valid             out   1     clk       fetch, writeback and SYNC requests to the host
miss_data              out   162   clk
miss_ready             in    1     clk
fill_valid             in    1     clk       fills from the host
fill_data              in    154   clk
fill_ready             out   1     clk
ring_clk               in    1               register ring clock, 250 MHz
ring_rst_n             in    1               ring reset, asynchronous assert
ring_in                in    34    ring_clk  ring beats in
ring_out               out   34    ring_clk  ring beats out
tck                    in    1               test clock, 50 MHz
tms                    in    1     tck
tdi                    in    1     tck
tdo                    out   1     tck       changes on the falling edge of tck
trst_n                 in    1               TAP reset, asynchronous
scan_en                in    1     clk       scan enable
scan_in                in    16    clk       scan chain inputs
scan_out               out   16    clk       scan chain outputs
====================== ===== ===== ========= ===========================================

Streams
-------

A transfer takes place on a rising edge of ``clk`` at which valid and ready are both high. Once
valid is high it stays high, with the data unchanged, until the transfer. The block's ready
outputs may change in any cycle. The block never makes a ready depend combinationally on the
matching valid. No stream is ready while the logic behind it is in reset.

Event stream
~~~~~~~~~~~~

Every event is applied to its flow's context exactly once, in arrival order among the events of its
flow. Events of different flows may be applied in any order. Events of one flow may be combined
under the merge rule, so a flow gets at most one rate update per event, and the last event of a
burst always gets one.

Rate stream
~~~~~~~~~~~

Each applied op gives one rate update, in the order in which the ops of its flow were applied. The
current and target rates are those of the context just after the op. With ``rate_ready`` low the
pipeline stops, so ``event_ready`` and ``fill_ready`` can fall.

Miss request stream
~~~~~~~~~~~~~~~~~~~

The block sends a FETCH when an event misses and no fetch of its flow is outstanding, and a
WRITEBACK when a fill or a flush evicts or cleans a dirty context. The host must process the
requests in order, so that a writeback of a flow reaches host memory before a later fetch of that
flow is served. The host may not make ``miss_ready`` depend on a fill being accepted.

Fill stream
~~~~~~~~~~~

The host answers each FETCH with one fill of status DATA or NEW for that flow, in any order with
respect to other flows. It answers the SYNC request with a fill of status SYNC once every fetch that
it received before the SYNC has been answered or cancelled. The SYNC fill carries the flow field of
the SYNC request unchanged (the SYNC tag); a SYNC fill with any other flow field is discarded.
``fill_ready`` is low while the miss request queue cannot take a writeback, and it is low in the
cycle after every transfer, so the port takes at most one fill every two cycles.

A core reset before the answer supersedes a SYNC request, since the next SYNC carries the next
tag. The host need not answer a superseded SYNC. An answer to it, sent before or after the answer
to the newest SYNC, is discarded and counted in ``DROPPED``, and only the answer to the newest SYNC
ends the wait. The tag repeats after 256 core resets, so the host must not hold an answer back
over that many.

Collisions
~~~~~~~~~~

=============================================== =========================================================
Requests                                        Outcome
=============================================== =========================================================
two events of one flow                          applied in arrival order; may be combined
an event and a fill of its flow                 an event accepted before the fill is applied after the
                                                fill data, in arrival order with the other pending events;
                                                an event accepted after it is applied after all of them
a writeback and a later fetch of one flow       the writeback is sent first
a flush and a fill                              a fill of a fetch outstanding at the flush request is
                                                installed before the walk starts, so its context is
                                                covered by the flush
a SYNC answer and a later core reset            an answer carrying the tag of an earlier reset is
                                                discarded and the block keeps waiting
a ring write of a constant and an event         events accepted after the write's response use the new
                                                value; events in flight use the old or the new value
two events of different flows                   order free
=============================================== =========================================================

Register ring
-------------

The ring carries one 34-bit beat per ``ring_clk`` cycle: a 2-bit kind [33:32] and a 32-bit payload
[31:0]. Kinds are 0 IDLE, 1 REQUEST, 2 DATA and 3 RESPONSE. The node registers ``ring_in`` and
``ring_out``, so a beat on ``ring_in`` in cycle 0 (sampled at the rising edge that ends it) is on
``ring_out`` in cycle 2. Every beat that the node does not take
passes unchanged with this delay, including DATA and RESPONSE beats of other nodes.

A request is a REQUEST beat immediately followed by a DATA beat. The node ID of this block is 0x2C.

==================== ========================================================================
Beat                 Payload
==================== ========================================================================
REQUEST              [31:24] node ID, [23] write flag, [22:12] ignored, [11:0] byte address
DATA of a request    write data, ignored for a read
RESPONSE             [31:24] node ID 0x2C, [23] write flag, [22:12] zero, [11:0] byte address
DATA of a response   read data, zero for a write
==================== ========================================================================

While the node is free, it takes a REQUEST beat with node ID 0x2C and the DATA beat after it, and
sends IDLE beats in their slots. If the beat after the REQUEST is not a DATA beat, the request is
dropped without a response and that beat passes on. The node then makes the register access in the
core domain over a four-phase handshake and waits for both handshake phases to finish.

The response goes out in the first two successive IDLE slots that reach the node after the access:
the RESPONSE beat replaces the first IDLE and its DATA beat the second. A single IDLE slot
between other beats is never used. With the core out of reset and an idle ring, the RESPONSE beat
is on ``ring_out`` 10 to 14 cycles of ``ring_clk`` after the cycle in which the DATA beat of the
request was on ``ring_in``.

The node is busy from the cycle in which it takes a REQUEST beat until its response DATA beat has
been sent. A request that reaches the node while it is busy passes on unchanged, DATA beat
included, and the master sends it again. The node is free for a REQUEST beat that arrives in the
slot right after its response DATA beat.

A request that the core has not made when a core reset begins waits for the reset to end and is
then made and answered. A request that the core made before the reset is answered and not made
again, so the reset clears what it wrote and a read returns the value from before it.
The node drops every beat that it samples while ``ring_rst_n`` is low and on the first two rising
edges of ``ring_clk`` that sample it high, and takes beats again from the third. Counting the
``ring_clk`` cycle in which ``ring_rst_n`` falls as cycle 0, ``ring_out`` still carries the beat of
cycle 0 and is IDLE from cycle 1, after the first rising edge that samples the reset low. It stays
IDLE until the fourth rising edge that samples ``ring_rst_n`` high, which sends the beat taken at
the third. An access in progress at a ring reset gets no response, and its register access may or
may not have been made.

Registers
~~~~~~~~~

Registers are 32 bits wide at word addresses. An address with bits [1:0] not zero is unused.

=========== =============== ====== ==================================================================
Address     Name            Access Content
=========== =============== ====== ==================================================================
0x000       ID              R      0x0CCC0001
0x004       CONTROL         R/W    [0] FLUSH, [1] CLEAR
0x008       STATUS          R      [0] init walk done, [1] SYNC answered, [2] flush running,
                                   [3] memory test started since the last core reset
0x00C       PENDING         R      [8:0] free pending slots, [21:16] miss entries in use
0x010       RATE_MAX        R/W    [19:0]
0x014       RATE_MIN        R/W    [19:0]
0x018       RATE_AI         R/W    [19:0]
0x01C       ALPHA_INIT      R/W    [9:0]
0x020       ALPHA_SHIFT     R/W    [3:0]
0x024       BYTE_SHIFT      R/W    [3:0]
0x028       ECC_INJECT      R/W    [31] enable, [30] double, [25:24] tag macro, [23:16] set,
                                   [5:0] bit
0x040       EVENTS          R      events accepted
0x044       MERGED          R      events combined in the window or into a held event
0x048       HITS            R      event ops that hit
0x04C       FETCHES         R      FETCH requests queued
0x050       FILLS           R      DATA and NEW fills installed
0x054       WRITEBACKS      R      WRITEBACK requests queued
0x058       REPLAYS         R      single tag errors corrected
0x05C       DOUBLES         R      double tag errors
0x060       DROPPED         R      fills discarded
0x064       UPDATES         R      rate updates sent
=========== =============== ====== ==================================================================

Bits not listed read zero and are ignored on a write. Reads of unused addresses return zero, and
writes to them or to read-only registers are ignored. The constants and ECC_INJECT read back what
was written to their fields. After a core reset the constants hold the defaults given in the
specification (Core registers), and ECC_INJECT, the counters and CONTROL are zero.

- Writing 1 to FLUSH starts a flush. FLUSH then reads 1 until the flush has finished. A FLUSH write
  while a flush runs has no effect. ``event_ready`` is low from the request until the flush has
  finished. Every event accepted before that is applied, and every dirty context written back,
  before FLUSH reads 0.
- Writing 1 to CLEAR sets every counter to zero. CLEAR reads 0. Both bits may be written together.
- ECC_INJECT: while enable is set, every write of tag macro [25:24] at set [23:16] has bit [5:0]
  inverted, and for a double also the next bit modulo 64, like a stuck cell.
- Counters are 32 bits and wrap. A count reaches its counter two ``clk`` cycles after the event
  that it counts. UPDATES counts a rate update at its transfer, FETCHES and WRITEBACKS a request as
  it enters the miss request FIFO, and FILLS a fill when its first op issues. Counts made in the cycle in which CLEAR takes effect are lost.
- A write to a constant is in effect before its response leaves the node.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Inputs are sampled on the rising
edge of ``tck`` and ``tdo`` changes on the falling edge. Outside Shift-IR and Shift-DR ``tdo`` is
driven low. Capture-IR loads 0001. Data registers shift bit 0 out first, and ``tdi`` enters at the
register's highest bit, so a register of n bits passes ``tdi`` to ``tdo`` after n shifts.

=============== ====== ======== ======================================================================
Instruction     Code   DR bits  Data register
=============== ====== ======== ======================================================================
IDCODE          0001   32       0x1CCC0001
SCAN_CONFIG     0010   1        [0] scan mode: the ring domain is clocked from ``clk``
MBIST_START     0011   1        [0] start level
MBIST_STATUS    0100   131      memory test results, read only
BYPASS          1111   1        captures 0
=============== ====== ======== ======================================================================

Other codes select BYPASS. SCAN_CONFIG and MBIST_START capture their current level in Capture-DR
and take bit 0 in Update-DR. Writes to MBIST_STATUS are ignored.

MBIST_STATUS holds bit 0, the synchronized all-done, and then ten bits for each macro m (0 to 12).
Macros 0 to 3 are the tag macros, 4 to 11 the context banks of ways 0 to 7, and 12 the pending
macro.

=============== ============================================================================
Bits            Content
=============== ============================================================================
0               every macro has finished
10m+1           macro m has finished
10m+2           macro m failed
10m+10:10m+3    first failing address of macro m, zero if it has not failed
=============== ============================================================================

The first failing address is that of the first read, in test order, whose data differed from the
expected word. Capture-DR loads the results only while the synchronized done is high, and loads
all zeros otherwise.

A test starts when the start level rises while the core is out of reset, and runs while the level
stays high. It takes 2,566 cycles of ``clk`` (2.74 us at 937.5 MHz) from the first edge that
samples the level, and the synchronized done is
high within 3 us of the Update-DR that set the level. Results and done hold until the next start
or core reset. Clearing the level before done stops the test and leaves done low. A level that is
still high when a core reset ends does not start a test, so a new test needs the level written to 0
and then 1. Test control (scan mode and start level) is cleared in Test-Logic-Reset.

A test may also start during the init walk that follows a core reset. The walk then stops where it
is and does not resume, so STATUS bit 0 stays 0 until the next core reset, while the test runs and
reports as from an idle block.

``trst_n`` resets the TAP asynchronously, without ``tck`` edges, to Test-Logic-Reset with IDCODE
selected and the test controls cleared. The reset ends on the second rising edge of ``tck`` after
``trst_n`` rises, so the TAP stays in Test-Logic-Reset through that edge whatever ``tms`` is.

Resets
------

Each reset has an asynchronous assert and a release synchronized to its own clock.

=========== ========================== ====================================================
Reset       Minimum length             Clears
=========== ========================== ====================================================
rst_n       4 cycles of clk            pipeline, merger, miss entries, pending lists, miss
                                       request queue, core registers and counters; the tags
                                       are rewritten by the init walk, the contexts are lost
ring_rst_n  4 cycles of ring_clk       ring node; an access in progress is dropped without
                                       a response
trst_n      20 ns, tck may be stopped  TAP controller, instruction and test controls; a
                                       running memory test stops
=========== ========================== ====================================================

A reset of one domain alone leaves the others running. A ring access in progress at a core reset is
answered after it (Register ring).

First transfers after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from edge 0, the first rising edge of ``clk`` at which ``rst_n`` is sampled high.
The core reset synchronizer releases the core logic at edge 2, and until then every stream output
is low. The table gives the first edge at which a transfer can take place when the other side is
ready.

=================== ========= ===============================================================
Port                Edge      Condition
=================== ========= ===============================================================
``fill_ready``      3         high from edge 2; fills before the SYNC answer are discarded
``miss_valid``      4         the SYNC request, valid from edge 3
``event_ready``     259       the init walk ends at edge 257; with a SYNC answer transferred
                              at edge a, the first event transfer is at edge max(259, a+3)
``rate_valid``      280       the first event misses, since the init walk leaves every way
                              empty; its update comes 11 edges after the fill transfer
                              (k + 10 with k events pending), edge 280 with the FETCH
                              answered at once
=================== ========= ===============================================================

A reset of ``ring_rst_n`` or ``trst_n`` alone does not touch the streams: they keep their
transfers and state. A TAP reset that stops a running memory test leaves ``event_ready`` and
``fill_ready`` low until the next core reset, as for a finished test.
