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
it received before the SYNC has been answered or cancelled. ``fill_ready`` is low while the miss
request queue cannot take a writeback.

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
a flush and a fill                              a fill that arrives during a flush is installed before the
                                                walk starts, so its context is covered by the flush
a ring write of a constant and an event         events accepted after the write's response use the new
                                                value; events in flight use the old or the new value
two events of different flows                   order free
=============================================== =========================================================

Register ring
-------------

The ring carries one 34-bit beat per ``ring_clk`` cycle: a 2-bit kind [33:32] and a 32-bit payload
[31:0]. Kinds are 0 IDLE, 1 REQUEST, 2 DATA and 3 RESPONSE. The node passes every beat that is not
addressed to it from ``ring_in`` to ``ring_out`` two cycles later.

A request is a REQUEST beat followed by a DATA beat. The REQUEST payload holds the node ID [31:24],
the write flag [23] and the register byte address [11:0]; the DATA payload holds the write data
(ignored for a read). The node ID of this block is 0x2C. The node takes a request addressed to it
and puts IDLE beats in its place. When the access is done it sends a RESPONSE beat (node ID [31:24],
write flag [23], address [11:0]) followed by a DATA beat with the read data (zero for a write),
in the first two successive IDLE slots. A request that reaches the node while it is still busy with
an earlier one is passed on unchanged, and the master sends it again.

Registers
~~~~~~~~~

============ ======== ====== =========================================================================
Address      Name     Access Content
============ ======== ====== =========================================================================
0x000        ID       R      0x0CCC0001
0x004        CONTROL  R/W    [0] FLUSH: write 1 to start a flush, reads 1 until it ends.
                             [1] CLEAR: write 1 to clear all counters, reads 0
0x008        STATUS   R      [0] init walk done, [1] SYNC answered, [2] flush running,
                             [3] memory test has run since the last core reset
0x00C        PENDING  R      [8:0] free pending slots, [21:16] miss entries in use
0x010        RATE_MAX R/W    [19:0]
0x014        RATE_MIN R/W    [19:0]
0x018        RATE_AI  R/W    [19:0]
0x01C        ALPHA_INIT R/W  [9:0]
0x020        ALPHA_SHIFT R/W [3:0]
0x024        BYTE_SHIFT R/W  [3:0]
0x028        ECC_INJECT R/W  [31] enable, [30] double, [25:24] tag macro, [23:16] set, [5:0] bit:
                             while enabled, every write of that tag word has the bit (and, for a
                             double, the next bit modulo 64) inverted, like a stuck cell
0x040        EVENTS   R      events accepted
0x044        MERGED   R      events combined in the window or into a held event
0x048        HITS     R      event ops that hit
0x04C        FETCHES  R      FETCH requests queued
0x050        FILLS    R      DATA and NEW fills installed
0x054        WRITEBACKS R    WRITEBACK requests queued
0x058        REPLAYS  R      single tag errors corrected
0x05C        DOUBLES  R      double tag errors
0x060        DROPPED  R      fills discarded
0x064        UPDATES  R      rate updates sent
============ ======== ====== =========================================================================

Counters are 32 bits and wrap. Reads of unused addresses return zero and writes to them or to
read-only registers are ignored. Writes to CONTROL take effect once; a FLUSH write while a flush
runs has no further effect. All core registers, constants included, return to their defaults on a
core reset.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n`` resets it asynchronously,
without ``tck`` edges, to Test-Logic-Reset with IDCODE selected and all test controls cleared.

=============== ====== ======== ============================================================
Instruction     Code   DR bits  Data register
=============== ====== ======== ============================================================
IDCODE          0001   32       0x1CCC0001
SCAN_CONFIG     0010   1        [0] scan mode: the ring domain is clocked from ``clk``
MBIST_START     0011   1        [0] start level; the test runs while it is 1
MBIST_STATUS    0100   131      [0] all done, then for macro m (0 to 12) at [10m+1]:
                                done, fail, first failing address [7:0]
BYPASS          1111   1
=============== ====== ======== ============================================================

Other codes select BYPASS. Macros 0 to 3 are the tag macros, 4 to 11 the context banks of ways 0
to 7, and 12 the pending macro. MBIST_STATUS is captured in Capture-DR only when the synchronized
done is high; before that it reads all zeros.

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

A reset of one domain alone leaves the others running. A ring access interrupted by a core reset
completes after it, since the ring side holds the request and every register access is idempotent.
