Frigate-CCC specification
=========================

Frigate-CCC caches the congestion contexts of the active flows of an 800 Gb/s RDMA NIC. Every
congestion event is merged with other events of its flow, looked up in an 8-way cache of 2,048
contexts, applied to the context by a fixed-point ECN rate-control update, and turned into a rate
update for the transmit scheduler. Misses are tracked, their events wait in per-flow pending lists,
and contexts are fetched from and written back to host memory over two streams. The block is one
level, ``ccc``, implemented flat in ASAP7. The ports, registers and the outcome of every collision
seen at the ports are in the interface specification; this document is the design.

Rates and sizes
---------------

- Two 400 Gb/s ports carry one congestion event per 128 bytes, which is 781.25 M events/s. With 20%
  headroom that is 937.5 M events/s, so the core clock is 937.5 MHz (six times the 156.25 MHz
  reference, 1.06667 ns) and the block accepts one event per cycle.
- 2,048 contexts are held in 256 sets of 8 ways. The set index is
  ``flow[7:0] ^ flow[15:8] ^ flow[23:16]`` and the tag is ``flow[23:8]``, so the flow ID of a line is
  rebuilt from its set and tag (``flow[7:0] = set ^ tag[7:0] ^ tag[15:8]``).
- ``MISS_ENTRIES`` miss-tracking entries each cover one outstanding fetch. With a 2 us host round trip,
  16 entries fetch 8 million flows per second. The value is set from the first synthesis (see the run
  records) and lies between 8 and 32.
- The four streams have 98 + 2, 66 + 2, 162 + 2 and 154 + 2 pins, 488 in all, on the north edge.

Word formats
------------

Bits are listed from the most significant end. Reserved bits are written as zero and ignored when
read.

Event (``event_data``, 98 bits)

======= ============ ===========================================================
Bits    Field        Meaning
======= ============ ===========================================================
97:74   flow         flow ID
73:72   type         0 ACK, 1 CNP, 2 TIMER, 3 LOSS
71:48   count        ACK: bytes acknowledged. CNP: marked packets. Others: unused
47:0    time         event timestamp
======= ============ ===========================================================

Rate update (``rate_data``, 66 bits): flow [65:42], current rate [41:22], target rate [21:2],
cause [1:0]. The cause is the type of the event that produced the update.

Miss request (``miss_data``, 162 bits): opcode [161:160], sequence [159:152], flow [151:128],
context [127:0]. Opcodes are 0 FETCH, 1 WRITEBACK, 2 SYNC and 3 reserved (never sent). The sequence
counts requests modulo 256 from 0 after a core reset. A FETCH and a SYNC carry a zero context, a
SYNC also a zero flow.

Fill (``fill_data``, 154 bits): status [153:152], flow [151:128], context [127:0]. Status 0 DATA
installs the context as given, 1 NEW installs the default context of a new flow, 2 SYNC answers
the SYNC request, 3 is reserved and discarded.

Context (128 bits, one bank word)

======= ============ ===========================================================
Bits    Field        Meaning
======= ============ ===========================================================
127     dirty        set by every update, cleared by a fill and by a flush
126     armed        a CNP may cut the rate
125:106 current      current rate, Mb/s
105:86  target       target rate, Mb/s
85:76   alpha        congestion estimate, units of 1/1024
75:52   bytes        bytes acknowledged since the last rate step
51:44   stage        rate steps since the last cut, saturating at 255
43:22   marks        marked packets, saturating at 2^22-1
21:0    time         bits 21:0 of the newest applied event's timestamp
======= ============ ===========================================================

The default context of a NEW fill is: dirty 0, armed 1, current and target ``RATE_MAX``, alpha
``ALPHA_INIT``, everything else zero.

Tag way (32 bits; each 64-bit tag word holds two ways, the lower way in bits 31:0)

======= ============ ===========================================================
Bits    Field        Meaning
======= ============ ===========================================================
31:26   check        SEC-DED check bits c5..c0
25      valid        the way holds a line
24:9    tag          ``flow[23:8]``
8:6     age          rank, 0 for the newest fill
5:0     spare        written zero
======= ============ ===========================================================

Tag macro m (0 to 3) holds ways 2m and 2m+1 of every set, at the set's address.

Pending word (128 bits): parked event [97:0], next slot [105:98], bits 127:106 zero.

Tag ECC
-------

The 26 data bits d25..d0 (valid, tag, age, spare) are protected by an extended Hamming code. Data
bit di takes the i-th position, counting from 1 to 31, that is not a power of two (d0 at 3, d1 at
5, d2 at 6, d3 at 7, d4 at 9, and so on to d25 at 31). Check bit cj (j = 0 to 4) is the XOR of the
data bits whose position has bit j set, and c5 is the XOR of all 26 data bits and c0 to c4. The
all-zero word is therefore a valid, empty way, and so is the all-ones word, which matters after an
interrupted memory test (see Test).

The decoder recomputes c0..c4 and XORs them with the stored ones into a syndrome s, and computes
the parity p of all 32 bits. s = 0 and p = 0 is a clean word. p = 1 is a single error, corrected
at position s (s = 0 means c5 itself). s != 0 with p = 0 is a double error, and the way is then
treated as invalid.

Merge rule
----------

Two events of one flow combine when both are ACK or both are CNP and their counts add to less than
2^24. The combined event has the type, the sum of the counts and the later timestamp. TIMER and
LOSS events never combine. The rule makes a combined event give exactly the context that the two
events give one after the other, so merging changes the number of rate updates but never a
context.

Rate-control update
-------------------

An event is applied to its flow's context with the constants ``RATE_MAX``, ``RATE_MIN``,
``RATE_AI``, ``ALPHA_SHIFT`` (g) and ``BYTE_SHIFT`` from the core registers. The byte step is
s = 15 + min(``BYTE_SHIFT``, 9), so a rate step comes every 32 KiB to 16 MiB. All arithmetic is on
unsigned integers, and ``>>`` is a logical shift.

ACK with count b:

- sum = (bytes mod 2^s) + b, steps = sum >> s, bytes' = sum mod 2^s
- target' = min(target + steps x ``RATE_AI``, ``RATE_MAX``)
- stage' = min(stage + steps, 255)

CNP with count n:

- marks' = min(marks + n, 2^22 - 1)
- if armed: target' = current, current' = max(current - ((current x alpha) >> 11), ``RATE_MIN``),
  alpha' = min(alpha + ((1024 - alpha) >> g), 1023), armed' = 0, stage' = 0, bytes' = 0
- if not armed, nothing else changes, so a second CNP before the next TIMER has no further effect

TIMER:

- alpha' = alpha - (alpha >> g)
- current' = (current + target + 1) >> 1
- armed' = 1

LOSS:

- target' = current, current' = max(current >> 1, ``RATE_MIN``), armed' = 0, stage' = 0, bytes' = 0

Every event also sets dirty' = 1 and time' = its timestamp bits 21:0. Fields that a rule does not
name keep their value. Each applied op sends one rate update with the new current and target rates
and its type as the cause.

Two ACKs give the same bytes, steps and target as their combined ACK because the counter is reduced
modulo 2^s before the add and min() with a fixed bound is associative. Two CNPs give the same
context as one because an unarmed CNP only adds its marks. The ACK product splits into an event-only
term, (b >> s) x ``RATE_AI``, computed before the update stage, plus one carry of the low sum, so
the update loop holds only the 20 x 10 bit CNP multiply.

Core registers
--------------

The constants default as follows after a core reset and are written over the register ring.

============== ======= ==========
Constant       Width   Default
============== ======= ==========
RATE_MAX       20      400000
RATE_MIN       20      100
RATE_AI        20      40
ALPHA_INIT     10      1023
ALPHA_SHIFT    4       4
BYTE_SHIFT     4       5
============== ======= ==========

A write to a constant takes effect for ops that reach the update stage after it. Ops in flight may
use the old or the new value, but each op uses one value of each constant.

Pipeline
--------

One op enters the pipeline per cycle from the issue arbiter. Ops are events from the merger, the two
fill ops and the pending-event ops of a fill, replays, flush steps and init steps. Every stage
stalls together. An op issued in slot s (the cycle it spends in the issue register) is in TR in
s+1, TC in s+2, CR in s+3, CD in s+4, UP in s+5 and OUT in s+6.

===== ===== ====================================================================================
Cycle Stage Work
===== ===== ====================================================================================
1     IN    event port register (the transfer cycle is cycle 0)
2     MG    merger window and issue arbiter; the issue register is loaded at the end
3     TR    the issue register addresses all four tag macros
4     TC    tag data, ECC syndrome, eight tag compares, miss-entry CAM; hit way registered
5     CR    the hit way's bank is addressed (skipped when the context is forwarded)
6     CD    bank read data registered, forwarding from the write buffers and the result register
7     UP    rate-control update, result register
8     OUT   rate port register, miss request queue entry
===== ===== ====================================================================================

A hit transferred at the event port in cycle 0 is valid at the rate port in cycle 8, one cycle
inside the 9 that the statement of work allows.

Merger
~~~~~~

The window has eight entries. An arriving event combines into the newest entry of its flow when the
merge rule allows, and otherwise takes a new entry. Entries leave in arrival order. An event that
finds the window empty goes straight to issue. ``event_ready`` is low when the window could not take
an event in the next cycle, while the core is in reset, during the init walk, until the SYNC answer
has arrived, and while the memory test runs or has run since the last core reset.

Issue arbiter
~~~~~~~~~~~~~

Priority, highest first: init steps, the ops of a fill, replays, flush steps, events. A fill is
taken only when the miss request queue has room for its writeback. New events are held while a
flush is requested or running, and while a replayed miss waits for a free miss entry or pending
slot. Issue never reserves a miss entry or a slot for the events in flight.

Update loop and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back events of one flow and the drain of a pending list need each result in the next
cycle. The update stage holds the loop: its input select takes the CD register, the fill data, or
its own result register, and the flow compare that drives the select is made one stage earlier. The
loop is that compare-and-select path followed by the update arithmetic, and is held to one cycle.

- A context written by the op at distance 1 comes from the loop.
- At distance 2 the CD register takes the result register, selected by a compare made in CR
  against the op then in UP.
- From distance 3 on it comes from the bank's write buffer or from the bank.
- When the data is forwarded the bank read is skipped.

Bank writes
~~~~~~~~~~~

The write buffers are loaded from the result register one cycle after UP, so the bus to the bank
channels is not on the loop. Each bank has a four-entry write buffer that drains one entry in any
cycle in which its bank is not read. A new write to a set already in the buffer replaces that
entry, and a read of a buffered set takes the buffered data. An ordinary read of a bank whose buffer
holds three or more entries stalls the pipeline for one cycle so that an entry drains. The victim
read of a fill never waits, and the fourth entry is kept for the write that can arrive during it.
Hits spread over the ways sustain one event per cycle; hits all on one bank run at one event per
two cycles.

The fourth entry closes this case: hits E4, E3, E2, E1 to different sets of bank 0 leave two
entries after a stall; E1's read and E4's write give three; the fill's first op reads no bank, one
entry drains and E3's write loads; the victim read in bank 0 does not stall and does not drain,
while E2's write arrives. A three-entry buffer would lose E2's context update.

Replacement
~~~~~~~~~~~

Hits never write the tag macros. A fill picks its victim way in its first op: the first invalid way
in the order ``set[2:0]``, ``set[2:0]+1``, ... (modulo 8), so that first fills spread over the
eight banks; with no invalid way, the way with the highest age, ties going to the first in that
same order. Its second op writes all four tag words of the set: the new line gets age 0, and every
other valid way's age rises by one, saturating at 7.

Tag errors and replays
~~~~~~~~~~~~~~~~~~~~~~

The tag compare uses the raw tag bits while the syndrome is computed alongside. A single error in
any way of the set sends the op to the replay queue, carrying the corrected set (double-error ways
marked invalid). The replay does not read the tags again. It writes the corrected words back in its
TR slot as a scrub and uses the carried set in TC, so a stuck bit cannot loop. A double error marks
the way invalid in the carried set and in the scrub, so its line is dropped without a writeback.
Single and double errors are counted.

If a fill writes the set's tags after the replayed op read them and before the replay issues, the
carried set is discarded and its scrub cancelled, and the replay reads the tags again like a new
op. Without this rule the replay of an event of flow A, whose way a fill has since given to flow B,
would update B's context and the scrub would put A's tag back over B's.

An op also goes to the replay queue when:

- it finds its flow's miss entry draining (see Fills);
- it misses and no miss entry is free, or it must park its event and no pending slot is free;
- its flow matches an op already in the replay queue, so the events of one flow stay in order.

While an op that waits for an entry or a slot is in the replay queue, every op that would allocate
or append goes to the replay queue behind it. Replays issue in queue order. A replay that still
finds no entry or slot is not issued until one is freed, and new events are held meanwhile. Hits of
other flows therefore run at full rate while all the miss entries are busy, until a miss of a new
flow arrives.

Misses
------

An op whose flow misses in the tags and in the miss-entry CAM allocates a miss entry and the first
slot of its pending list, and queues a FETCH. An op whose flow is in the CAM and not draining joins
that entry's list.

Each miss entry holds its newest parked event in flops. An arriving event of that flow combines
into it when the merge rule allows. Otherwise the held event is pushed into the pending macro and
the new event is held in its place. A fast missing flow therefore takes one slot for each change of
event type, not one for each event.

Each pending list keeps one free slot at its tail. A push writes the event and a newly allocated
link into that slot in one write, so a push needs one free slot. Pushes pass through a three-entry
queue beside the macro that writes in cycles that the drain leaves free, and a drain read of a slot
that is still in the queue takes the queued word. Free slots are a 256-bit map with a find-first
encoder. The free-slot count is readable (``PENDING`` register) and is 256 whenever no miss is
outstanding.

Fills
-----

A fill is matched by flow ID against the miss entries. A DATA or NEW fill of a flow that has no
entry, or any fill before the SYNC answer, is discarded and counted. A fill with k pending events
(the pushed events and the held one) has priority at issue and holds new events back for k+2
cycles:

- its first op reads the set's tags and picks the victim;
- its second op writes all four tag words and reads the victim's bank at its own CR slot; the
  victim context is taken at this op's UP through the loop select, so every update already in
  flight to the victim is in it, and only a dirty victim is written back;
- the k pending events follow one per cycle through the update loop, which starts from the fill
  data with dirty cleared.

The entry is marked draining when its fill issues. An op that finds the entry draining at TC is
replayed behind the last pending event and ahead of the held events, so it hits the new line. The
entry is freed when the last pending event has issued. A fill therefore takes k+2 issue slots, and
its last rate update is valid 8 + k + 2 cycles after the fill transfer (``fill_overhead_cycles`` is
that delay less 8 + k, and is 2).

Miss requests
-------------

Fetches, writebacks and the SYNC request enter the miss request queue from one stage (OUT) in op
order, so a writeback always goes out ahead of any later fetch of the same flow. A fill is taken
only when the queue can hold its writeback; an op at OUT that finds the queue full stalls the
pipeline.

Flush
-----

Writing the FLUSH bit holds new events at issue. Outstanding fetches are filled and drained, then
the walk issues one op for each set and way, 2,048 in all. An op whose way is valid and dirty
queues a WRITEBACK of the context and writes it back with dirty cleared. Contexts stay valid. The
flush is finished when the walk has ended and the miss request queue is empty; the FLUSH bit then
reads zero and events issue again. A finished flush guarantees that every context that was dirty
when the flush was requested, with every event accepted before that, has been sent to the host.

Init walk and SYNC
------------------

After a core reset the init walk writes all 256 tag words of all four macros as empty ways (the
all-zero word), one set per cycle. In parallel the block sends a SYNC request. The host answers it
with a fill of status SYNC only after it has returned or cancelled every fetch that it received
before the SYNC. Until the answer arrives ``fill_ready`` is high and every fill is discarded, and
``event_ready`` stays low. Without this, a fill requested before the reset could be taken as the
answer to a later fetch of the same flow and install stale data.

Clocks and resets
-----------------

=========== =========== ======================================
Clock       Period      Domain
=========== =========== ======================================
clk         1.06667 ns  pipeline, miss tracking, registers, MBIST
ring_clk    4 ns        ring node
tck         20 ns       TAP
=========== =========== ======================================

The clocks are asynchronous. In scan shift ``clk`` runs at 10 ns. Each domain has one reset
synchronizer (asynchronous assert, two-flop synchronous release); core logic uses the synchronous
reset that it gives. The synchronizers are the only flops with an asynchronous reset besides the
TAP, and are left off the scan chains.

Ring requests reach the core over a four-phase request and acknowledge handshake with the address
and data held until the acknowledge, so every register operation is idempotent if one side is reset
in the middle of it. The TAP starts the memory test with a synchronized level and reads results
qualified by a synchronized done.

The effect of each reset alone, its minimum length and the first cycle in which each port accepts a
transfer after it are given in the interface specification.

Test
----

- Full scan with 16 chains, stitched by placement, equal in length within one flop. Lockup latches
  go where a chain crosses clock domains or distant branches of a tree. The TAP and the reset
  synchronizers are not scanned.
- Clock gates are ICG cells with the test enable on ``scan_en``.
- In scan mode a test clock multiplexer clocks the ring domain from ``clk``, so shift runs on the
  core clock pin. The ring node's logic is kept within the core period so that capture at 937.5 MHz
  holds for it.
- The TAP holds IDCODE, BYPASS, SCAN_CONFIG, MBIST_START and MBIST_STATUS (see the interface
  specification). Test control signals leave the TAP through named buffer instances in a wrapper,
  so each mode's constraints hold them by case analysis.
- The memory test runs March C- on all 13 macros in parallel through collar multiplexers on the
  macro inputs, in front of the bank select: up (w0); up (r0, w1); up (r1, w0); down (r0, w1);
  down (r1, w0); up (r0). It ends on all zeros, which is a valid empty tag word.
- The memory test is started with the block idle. A core-domain flag is set when it starts and
  keeps ``event_ready`` and ``fill_ready`` low until the next core reset, whether or not the test
  finishes. A TAP reset in the middle of the test leaves sets of all ones, which decode as valid
  lines with dirty contexts, so no traffic may be taken until the init walk has run again.
