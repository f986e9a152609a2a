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
  16 entries fetch 8 million flows per second and 8 entries 4 million. The first synthesis gave
  73,695 cells at 16 entries, and every value lies above the planned 49,000, so the value nearest
  it, 8, was taken. The 8-entry block synthesizes to 69,508 cells (run records r01 and r03), and
  to 67,913 with the RTL's own state encoding kept (r15) and 68,031 with the count sum as a prefix
  adder (r16). The last is the block's planned size, in place of the first estimate of 49,000.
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
counts requests modulo 256 from 0 after a core reset. A FETCH and a SYNC carry a zero context. A
WRITEBACK carries the context as stored, with bit 127 set. A SYNC carries its tag in flow [7:0] and zero in flow [23:8] (see Init walk and SYNC).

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
the update loop holds only the 20 x 10 bit CNP multiply, built as five radix-4 Booth rows on the
current rate.

``RATE_AI`` and ``BYTE_SHIFT`` enter only through these event-only terms, one stage before UP, so
an op uses the values of the cycle it spends in CD, and one value of each. The core register file
keeps min(``BYTE_SHIFT``, 9) in a flop of its own, written with ``BYTE_SHIFT``, so the clamp is not
on the path of the terms; ``BYTE_SHIFT`` still reads back as written. That flop is loaded by enable
on the ungated clock, while the other constants sit behind one clock gate, because its path through
the shift and the multiply into the terms is the longest from a constant and the gate and its two
buffer stages launched it late (r16 at global route: 25 ps after the capture, -18.5 ps).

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
fill ops and the pending-event ops of a fill, replays and flush steps. An op issued in slot s (the
cycle in which the arbiter picks it; the issue register is loaded at its end) is in TR in s+1, TC in
s+2, CR in s+3, CD in s+4, UP in s+5 and OUT in s+6. For an event that finds the window empty, s is
the cycle after its transfer.

===== ===== ====================================================================================
Cycle Stage Work
===== ===== ====================================================================================
0           transfer at the event port
1     IN    event port register, merger window and issue arbiter (slot s)
2     TR    the issue register addresses all four tag macros, or writes a replay's scrub;
            miss-entry and replay-queue CAMs and the held-event merge check
3     TC    tag data, ECC, eight tag compares, miss actions; the second fill op writes the new
            set; forwarding compares for CR
4     CR    the line's bank is addressed (skipped when the context is forwarded); write buffer
            match for CD
5     CD    bank read data, write buffer or result register into the CD register
6     UP    rate-control update into the result register
7     OUT   rate port register, write buffer and miss request queue are loaded
8           ``rate_valid`` is high
===== ===== ====================================================================================

A hit transferred at the event port in cycle 0 is valid at the rate port in cycle 8, one cycle
inside the 9 that the statement of work allows.

Several compares are made one stage ahead of the stage that uses them and are registered, so
that the late tag data in TC and the bank data in CD meet selects that come from flops:

- The miss-entry and replay-queue CAMs and the merge check against the held event are made while
  the op is in TR. The op then in TC may allocate an entry, replace a held event or enter the
  replay queue at the end of that cycle, so each check also compares the flows of the two ops and
  takes the written state when they match. The result is the one that a compare in TC would give.
- The forwarding compares of an op entering CR are made in TC against the ops then in CR and CD,
  which are in CD and UP when it reaches CR.
- The write buffer match of an op entering CD is made in CR against the buffer as it stands after
  that cycle's drain and load.
- The hit, merge, replay and double counts leave the core from flops (the hit and merge counts
  through the one gate of the ECC cancel) and reach their counters in the next cycle, the same two
  cycles after the counted event as the other counts.
- The ECC error flag of a set is the last TC result. The TC decisions are registered without it,
  and the error, registered beside them, cancels them in the next cycle: the miss-table and
  pending writes, the CR stage of a hit or allocating op, the hit and merge counts, and the
  replay push, which the error turns into a carried push. A flush op whose way is invalid is
  cancelled in CR in the same way.

Every stage stalls together. The stall of a cycle depends on flops only:

=================== ==========================================================================
Stall               Condition
=================== ==========================================================================
rate port           the op at OUT sends a rate update and the rate port's skid register is full
miss request queue  the op at OUT queues a request and the four-entry request FIFO is full
bank                the op at CR makes an ordinary read of a bank whose write buffer holds three
                    or four entries
=================== ==========================================================================

The stall is formed one cycle early from the next state of these flops and registered, so that
the enables do not wait for its logic. The write buffers, the rate port and the request FIFO give
the next value of their flags twice, once for a pipeline that advances in this cycle and once for
one that stalls, their synchronous reset included. The next stall is formed for both cases and the
stall of this cycle selects one at the end of the cone. The stall therefore reaches the copies
through one select and not through the pushes, reads and drains that it gates. The registered
stall is kept in 33 copies of equal value, each driving one slice of the enables:

====== =========================================================================
Copies Enables
====== =========================================================================
1      issue arbiter, TR, tag port, miss table and replay queue
1      TC
1      CR
1      write buffer reads and matches
1      CD
1      UP, less the count and time
1      count and time in UP
1      pre-terms and loop selects
1      OUT, the rate port and request pushes, and the next stall
24     one for each 32-bit quarter of ``tr_payload``, ``tc_payload``, ``cr_payload``,
       ``cd_payload``, ``up_context`` and ``result_context``
====== =========================================================================

Each copy drives at most about 150 enable pins, so that no slice needs a deep buffer tree. A copy
is reset to 0, which is the stall after a reset, since no op is then in CR or at OUT.

Two parts of the stall are known late in the cycle, so they are left out of the copies and applied
after them. The bank stall of an op that enters CR needs that op's way, which comes from the tag
lookup at the end of TC, and its cancel, which comes from the ECC check. The request FIFO's stall
depends on ``miss_ready``, which arrives 530 ps into the cycle. The copies hold the rate port stall
and the bank stall of an op that stays in CR. These registers are loaded beside them:

========================= ====================================================================
Register                  Next value
========================= ====================================================================
``way_stalls_q``          for each way, an ordinary read of that bank by the op in TC would
                          stall, taking the write buffers' next flags and the forwarding from CR
                          and CD
``entered_read_q``        the pipeline advances and the op in TC makes an ordinary read in CR
``taken_queue_stall_q``   the request FIFO stall of the next cycle if the port register takes
                          from the FIFO in this cycle
``kept_queue_stall_q``    the same if it does not take
``queue_port_free_q``     the port register takes from the FIFO in this cycle
========================= ====================================================================

In the next cycle the bank stall of the op that entered CR is ``entered_read_q`` with the bit of
``way_stalls_q`` that ``cr_bank`` selects, unless ``cr_cancel`` is set. The request FIFO stall is
``taken_queue_stall_q`` or ``kept_queue_stall_q`` as ``queue_port_free_q`` selects. Both late
flags are combined with each copy by a single gate at the root of its slice, so the late part of
every enable is a few levels of logic from flops. The way of the op in CR is the way that it had
in TC, so the enables of every slice see exactly the stall of the table above in every cycle.

In a stalled cycle no op moves or issues, no tag or bank read is made, and the write buffers keep
draining. The rate port is a port register with a one-entry skid register behind it, so with
``rate_ready`` low the pipeline stops from the second update on. The miss request stream has a port
register behind the FIFO.

Merger
~~~~~~

The window has eight entries. An arriving event combines into the newest entry of its flow when the
merge rule allows, and otherwise takes a new entry. Entries leave in arrival order. An event that
finds the window empty goes straight to issue. ``event_ready`` is low when the window could not take
an event in the next cycle, while the core is in reset, during the init walk, until the SYNC answer
has arrived, while the memory test runs or has run since the last core reset, and from a flush
request until the flush has finished.

A combined event keeps the place of the older entry, which is always the newest of its flow, so
the order within a flow holds. The entry that is issued in a cycle never takes an event in that
cycle; the event then takes a new entry. ``event_ready`` comes from a flop. It is high in a cycle
only if the port register is empty at its start or the window has a free entry, so it does not
look ahead at the issue, and it follows the block conditions above one cycle late.

Issue arbiter
~~~~~~~~~~~~~

The arbiter issues nothing during the init walk, while the memory test blocks the ports, and in a
stalled cycle. Otherwise it takes the first of these that can go:

============== ===============================================================================
Op             Condition
============== ===============================================================================
fill ops       the first op when a fill waits in the fill register, no fill sequence runs and
               the request FIFO holds at most two entries; then the second op in the next slot
               and the pending ops; slots of a fill sequence with no pending event ready stay
               empty, so the op after the second fill op never reads the tags
replay         the queue head, when no other replay is between issue and TC, no op entered the
               queue in the previous cycle, and, for a head that waits for resources, a miss
               entry, a pending slot and push queue space are free
flush step     the walk runs and the replay queue is empty
event          the replay queue is empty and no flush walk runs
============== ===============================================================================

Issue never reserves a miss entry or a slot for the events in flight. Because only one replay is
between issue and TC, and none issues right after a push, every op issued before a replay has left
TC by the time the replay reaches it, so everything in the queue is younger than the replay.

Update loop and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back events of one flow and the drain of a pending list need each result in the next
cycle. The update stage holds the loop: its input select takes its own result register or the CD
register, and the compare that drives the select is made in CD. The loop is that 2:1 select
followed by the update arithmetic, and is held to one cycle. The fill context reaches the loop
through the CD register of the first pending op, so it adds no input to the select.

The forwarding compares match the line (set and way) of an op against ops that update a line
(event hits and pending ops). The second fill op, a flush op and an op that misses update nothing,
so nothing is forwarded from them.

=============================== ==============================================================
Source of the CD register       When
=============================== ==============================================================
fill context                    first pending op of a fill
result register                 the op then in UP updates the same line (distance 2, compare in TC)
write buffer                    the bank's buffer holds the set (distance 3 and more)
bank read data                  otherwise
=============================== ==============================================================

At distance 1 the loop select takes the result register. The bank read is skipped at distance 1
and 2 and for the first pending op.

Bank writes
~~~~~~~~~~~

The write buffers are loaded at OUT from the result register (a flush op loads its context with
dirty cleared), one cycle after UP, so the bus to the bank channels is not on the loop. Each bank
has a four-entry write buffer that drains its lowest-numbered entry in any cycle in which its bank
is not read, stalled cycles included. The entry that the op in CD is looking up is never drained,
so a read held in CD by a stall still finds its data. A write to a set already in the buffer
replaces that entry, otherwise it takes the first entry that is free or drains in that cycle. An
ordinary read of a bank whose buffer holds three or more entries stalls the pipeline until an
entry drains. The victim read of a fill never waits, and the fourth entry is kept for the write
that can arrive during it.

Only these ops read a bank at CR: an event that hits and is not forwarded, a pending op after the
first, the second fill op when its victim way is valid, and a flush op on a valid way. An
allocating miss, the first pending op and the second fill op of an invalid victim read no bank,
also when a stall has held them in CR, so their bank can drain in the cycle in which they leave CR.
A read that is not needed would cost no data but a drain, and with it a bank stall later.

Hits spread over the ways sustain one event per cycle. Hits all on one bank are limited by its
port, which makes one read or one drain per cycle. Every hit reads, and every write that does not
replace a buffered set needs a drain in a cycle without a read. In a steady stream of such hits a
read finds three entries every other cycle and stalls, so drains come only in stalled cycles and
always from entry 0, while entries 1 and 2 keep the two sets that were written there when the
buffer first filled. The writes to those two sets replace their entries and need no drain. Hits
that cycle through n sets of one bank therefore take n reads and n - 2 drains, 2n - 2 cycles for
n events, for n of 6 or more. Four and five sets take a little less. The 16 sets of the ``order`` bench run give 16 events in 30 cycles
(533 per kcycle), and many sets tend to 500 per kcycle.

The fourth entry closes this case: hits E4, E3, E2, E1 to different sets of bank 0 leave two
entries after a stall; E1's read and E4's write give three; the fill's first op reads no bank, one
entry drains and E3's write loads; the victim read in bank 0 does not stall and does not drain,
while E2's write arrives. A three-entry buffer would lose E2's context update. Four entries are
enough because only a victim read adds an entry to a buffer that holds three, and the first
pending op that follows it reads no bank.

Replacement
~~~~~~~~~~~

Hits never write the tag macros. A fill picks its victim way from the tags that its first op
read and corrected. The first op registers the corrected set at its TC, and the second op makes
the choice from that register at its own TC. The victim is the first invalid way in the order
``set[2:0]``, ``set[2:0]+1``, ... (modulo 8), so that first fills spread over the eight banks.
With no invalid way it is the way with the highest age, ties going to the first in that same
order. Its second op writes all four tag words of the set in its
TC: the new line gets age 0, every other valid way's age rises by one, saturating at 7, and
invalid ways are written as the all-zero word. This write also scrubs any error that the first op
corrected.

Tag errors and replays
~~~~~~~~~~~~~~~~~~~~~~

The tag compare uses the raw tag bits while the syndrome is computed alongside. A single or double
error in any way of the set sends an event op to the replay queue, carrying the corrected set with
double-error ways cleared to the all-zero word. The replay does not read the tags again. It writes
the carried set back in its TR slot as a scrub and uses it in TC, so a stuck bit cannot loop. A
double-error way is thereby dropped without a writeback. The first fill op and a flush op use the
corrected set directly and are never replayed. ``REPLAYS`` and ``DOUBLES`` count once for each op
that reads a set with at least one single or double error.

If a fill writes the set's tags after the replayed op read them and before the replay issues, the
carried set is discarded and its scrub cancelled, and the replay reads the tags again like a new
op. Without this rule the replay of an event of flow A, whose way a fill has since given to flow B,
would update B's context and the scrub would put A's tag back over B's. The queue drops carried
sets of the fill's set while the second fill op is in TR; no replay can issue before that.

An event op at TC takes the first outcome that applies:

=== ================================================================ ===========================
#   Condition                                                        Outcome
=== ================================================================ ===========================
1   a new event (not a replay) whose flow matches a queued op        replay queue
2   single or double error                                           replay queue, set carried
3   tag hit                                                          update
4   its flow's miss entry is draining                                replay queue
5   its flow has a miss entry and combines with the held event       held event replaced
6   a new event while a queued op waits for resources, or the        replay queue, waits for
    resources are missing (see Misses)                               resources
7   no miss entry                                                    entry allocated, FETCH
8   otherwise                                                        held event pushed, new held
=== ================================================================ ===========================

The queue holds three ops. No event issues while it holds one, so besides the op at TC only the
ops in TR and in the issue slot can follow it in. A push is registered at the end of TC and enters
the queue in the next cycle. No replay issues in that cycle, and the flow match, the resource wait
and the empty test of the arbiter count the registered op, so the delay is not seen. A replay that
goes back to the queue goes to its head, since everything else there is younger. Replays issue in queue order. A head that waits for
resources is not issued until they are free, and new events are held meanwhile. Hits of other
flows therefore run at full rate while all the miss entries are busy, until a miss of a new flow
arrives.

Misses
------

An op whose flow misses in the tags and in the miss-entry CAM allocates a miss entry and the first
slot of its pending list, and its FETCH enters the miss request queue at OUT. An op whose flow is in
the CAM and not draining joins that entry's list. An allocation needs a free entry and a free slot,
and a push needs a free slot and space in the push queue. The miss table and the pending block
register these requests with their data at the end of TC and write them one cycle later. Every
read of the entries, the push queue, the drain bypass and the slot offer in that cycle goes
through the registered write, so the next op sees the state as if it had been written at the end
of TC: its CAM compare, made in TR, takes the entry allocated by this op through a compare of the
two flows. The pending block forms both possible next offers, and the registered take picks one.
A taken slot leaves the free-slot map one cycle later and is masked out of the search in that
cycle, so the offer and the ``PENDING`` count are the same as with an immediate update.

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

A drain reads its first slot in the cycle it starts and then one slot per cycle, and each word is
valid the cycle after its read. Each read slot is freed the cycle after the read, and the list's
free tail slot the cycle after the start. The last push to a list may come in the cycle its drain
starts, and the count and tail of the drain must include it. A slot served from the queue has its
queue entry dropped. Queue writes wait while any drain read is due, stalled cycles included.

Fills
-----

A fill is taken into the fill port register and matched there by flow ID against the miss entries
that are not draining and not already claimed by the waiting fill. A matched DATA or NEW fill moves
to the fill register in the next cycle, with the dirty bit cleared (a NEW fill gets the default
context). Discarded and counted are: a DATA or NEW fill with no matching entry, any fill before the
SYNC answer, a SYNC fill that is not the awaited answer, and a fill of the reserved status.
``fill_ready`` comes from a flop and is high when the port register will be empty in the next
cycle, the memory test does not block the port, and, once the SYNC answer has arrived, the request
FIFO holds at most two entries. The port therefore takes at most one fill every two cycles.

A fill with k pending events (the pushed events and the held one, so k is at least 1) takes k+2
issue slots f to f+k+1:

======== ========== ====================================================================
Slot     Op         Work
======== ========== ====================================================================
f        first      reads the set's tags and registers the corrected set at TC; the entry
                    is marked draining at the end of the slot
f+1      second     starts the drain of the list as it then stands; picks the victim and
                    writes the new set at TC (cycle f+3); reads the victim's bank at CR, never waiting; takes
                    the victim context at UP through the loop select; queues a WRITEBACK
                    at OUT if the victim was valid and dirty
f+2 on   pending    the parked events in list order, then the held event; the first one
                    takes the fill context in CD, the rest the loop; the entry is freed at
                    the end of the held event's slot
======== ========== ====================================================================

An op at TC in cycle f (issued in f-2) still joins the list, and the drain started in f+1 includes
it. The op issued in f-1 reaches TC in f+1, finds the entry draining and is replayed. It issues
after the last pending event, ahead of new events, and hits the new line. Ops issued after the fill
read the new set, since the earliest of them reaches TR in f+4.

The victim context is taken at the second op's UP, so every update already in flight to the victim
is in it (distance 2 through the CD register, distance 3 and more through the write buffer). The
fill context travels as the payload of the second op and is held from its CD until the first
pending op reads it, so the next fill can issue right after the held event.

A fill transferred in cycle 0 is in the fill port register in cycle 1 and in the fill register in
cycle 2, which is slot f when nothing is ahead of it. Its last rate update is then valid in cycle
k+10, 8 + k + 2 cycles after the transfer (``fill_overhead_cycles`` is that delay less 8 + k, and
is 2). A fill that waits behind another fill, a stall or a full request FIFO takes longer.

Miss requests
-------------

Fetches, writebacks and the SYNC request enter the miss request queue from one stage (OUT) in op
order, so a writeback always goes out ahead of any later fetch of the same flow. The queue is a
four-entry FIFO followed by the ``miss_data`` port register. The sequence number is assigned as a
request enters the FIFO. An op at OUT that finds the FIFO full stalls the pipeline, and a fill is
issued only while the FIFO holds at most two entries.

Flush
-----

The ``FLUSH`` pulse closes the event port and ``flush_busy`` is high from the next cycle. Events
already accepted still issue. The walk starts once the merger window and the event port register
are empty, ``event_ready`` is low, no miss entry is in use, the replay queue is empty, no fill waits
or runs and the pipeline is empty. Accepted events and outstanding fetches are therefore applied,
filled and drained first, and a fill that arrives during the walk finds no entry and is discarded. The walk issues one op for each set and
way, 2,048 in all, with the way counting fastest so that consecutive reads go to different banks.
Each op reads the set's tags and, when its way is valid, the way's bank. A valid and dirty context
is queued as a WRITEBACK at OUT and written back to its bank with dirty cleared. Contexts stay
valid.

The flush is finished when the walk has issued its last op, the pipeline is empty and the miss
request FIFO and port register are empty; ``flush_busy`` then falls and the event port opens again
one cycle later. Since the port stays closed in between, a finished flush guarantees that every
event accepted before it finished has been applied, and that every context that was dirty has been
sent to the host.

Init walk and SYNC
------------------

After a core reset the init walk writes all 256 tag words of all four macros as empty ways (the
all-zero word), one set per cycle, in the 256 cycles that start with the first clock edge at which
the core reset is released. The SYNC request enters the miss request FIFO at that first edge, with
the SYNC tag in its flow field (bits 7:0, bits 23:8 zero).

The host answers the SYNC with a fill of status SYNC that echoes the flow field, and only after it
has returned or cancelled every fetch that it received before the SYNC. Until the answer arrives
``fill_ready`` is high and every fill is discarded, and ``event_ready`` stays low. Without this, a
fill requested before the reset could be taken as the answer to a later fetch of the same flow and
install stale data.

The SYNC tag is an 8-bit register that a core reset does not clear and that steps by one at the
start of every core reset. The block ends its wait only on a SYNC fill carrying its own tag and
discards other SYNC fills. Without the tag, two core resets within one SYNC round trip let the
answer to the first SYNC end the second wait.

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

Three core flops have no reset, because they must keep their value through a core reset: the SYNC
tag (``u_core.sync_tag``, 8 bits), the previous level of the core reset (``u_core.reset_last``),
which finds the start of each reset for the tag's step, and the acknowledge of the ring handshake
(``u_regs.ack_level``). The first two have an unknown value after power-up, so the four-state
simulations of the RTL and of the netlist give both a value from the seed before the first core
reset, and answer the SYNC with the tag that they receive. The acknowledge clears at the first edge
that sees the synchronized request low, which the ring reset ensures at power-up. Every other flop without
a reset holds data or a select that the logic loads before it uses it after a core reset.

Ring requests reach the core over a four-phase request and acknowledge handshake. The node holds
the address and write data from before its request rises until it sees the acknowledge fall, and
the core holds the read data from its access until its next one. The core makes the access at the
first edge out of core reset that sees the synchronized request high, and its acknowledge falls
only after the synchronized request has fallen, so a core reset neither repeats an access nor cuts
its acknowledge short. The node takes the read data once it sees the acknowledge fall, when the core
no longer samples the write data. The TAP starts the memory test with a synchronized level and reads results
qualified by a synchronized done.

The effect of each reset alone, its minimum length and the first cycle in which each port accepts a
transfer after it are given in the interface specification.

Test
----

Scan
~~~~

- Full scan with 16 chains, stitched by placement, equal in length within one flop. Lockup latches
  go where a chain crosses clock domains or distant branches of a tree. The TAP, the reset
  synchronizers and both stages of every level synchronizer are not scanned.
- Clock gates are ICG cells with the test enable on ``scan_en``.
- Scan mode is set through the TAP (SCAN_CONFIG). In scan mode the test clock multiplexer clocks the
  ring domain from ``clk``, so shift runs on the core clock pin. The ring node keeps at most a few
  gates between its flops, so that capture at 937.5 MHz holds for it and for its paths to and from
  the core registers, which are synchronous in that mode.
- The TAP is reset only by ``trst_n`` and by Test-Logic-Reset, and ``tck`` is stopped during scan,
  so scan mode holds through shift and capture.

Test modes
~~~~~~~~~~

Two static controls select the test modes. Each leaves its block through a named buffer, which the
constraints of each mode hold by case analysis:

============== ===================================== ====== ====== ======= ======
Control        Pin                                   func   shift  capture mbist
============== ===================================== ====== ====== ======= ======
scan mode      ``u_tap/u_scan_mode_buf/u_buf/Y``     0      1      1       0
collar select  ``u_mbist/u_bist_mode_buf/u_buf/Y``   0      0      0       1
============== ===================================== ====== ====== ======= ======

The ring domain clock is the output of the test clock multiplexer,
``u_ring_clk_mux/u_mux/Y``, which gives ``ring_clk`` with scan mode low and ``clk`` with it high.

Memory test
~~~~~~~~~~~

The memory test runs March C- on all 13 macros in parallel at the core clock: up (w0);
up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). The words are solid backgrounds
of all zeros or all ones. The test makes 2,560 accesses to each macro, and done rises 2,566 cycles
after the first clock edge that samples the start level. It ends on all zeros, which is a valid
empty tag word.

- The controller broadcasts one access per cycle. Each macro's wrapper registers the broadcast in
  a collar stage next to the macro, so the controller drives 13 loads and not every macro pin. The
  collar multiplexers sit on the macro inputs, in front of the bank select, and select the test
  side while the collar select is high.
- Each wrapper compares the read data with the expected background in the cycle after the read
  and keeps its own done flag, fail flag and first failing address. The results are cleared when a
  test starts and hold until the next test or core reset.
- A test starts on a rising edge of the synchronized start level with the core out of reset. The
  previous level resets to high, so a level left high over a core reset does not start a test. The
  collar select stays high from the start until the level falls, and a falling level stops a
  running test.
- The all-done flag crosses to ``tck`` through a synchronizer and qualifies the capture of the
  results, which are steady while it is high.

The memory test is started with the block idle, or during the init walk after a core reset. A
core-domain flag (STATUS bit 3) is set when it starts and keeps ``event_ready`` and ``fill_ready``
low and the issue arbiter idle until the next core reset, whether or not the test finishes. The
init walk steps only while that flag is low, so a test started during the walk stops it at the
set that it has reached, and the walk and the collars never write a tag macro in one cycle. The
walk does not resume after the test, and the next core reset runs it again from set 0. A TAP
reset in the middle of the test leaves sets of all ones, which decode as valid lines with dirty
contexts, so no traffic may be taken until the init walk has run again.

Protocol models
---------------

The miss, fill and writeback protocol is model-checked with rumur. Two Murphi models
sit in ``model/``, and ``make model`` builds and runs both on four threads (outside CI). A run fails
on any assertion, invariant, unreached cover point, deadlock or liveness failure, and on a time-out.
Each property was seen to fail once on a deliberately broken copy of its model.

Message model
~~~~~~~~~~~~~

``ccc_messages.m`` works at the level of messages. The block holds lines, miss entries with a count
of parked events, the flush and the SYNC wait. The requests travel to the host on an in-order
stream, the host keeps one context per flow in memory, and fills return in any order. A core reset
may come at any point. Every copy of a context carries a freshness bit: an applied event makes all
other copies of its flow stale, and a reset that loses a dirty line makes the host's newest copy
(the last writeback in the stream, else memory) the fresh one.

- Ownership: a flow has at most one line, never a line and a miss entry at once, its line is fresh,
  and with no line the host holds the fresh copy.
- Data: a fill installs only a fresh copy, and a clean victim is fresh at the host.
- Order: a FETCH is never served while a WRITEBACK of its flow waits behind it in the stream.
- Flush: when it ends every line is clean and every resident context is fresh at the host.
- Unexpected messages are errors: a DATA fill of a flow without a miss entry after the SYNC answer,
  a SYNC fill while the block is not waiting for one, a second FETCH of a flow, and a WRITEBACK of a
  flow whose fetch is outstanding.
- Deadlock: no state without progress (stuttering), and from every state a quiescent state (synced,
  no miss entry, stream and fills empty, no flush) is reachable.

Pipeline model
~~~~~~~~~~~~~~

``ccc_pipeline.m`` is cycle-accurate from the issue register to OUT (slot s, TR s+1 up to OUT
s+6). It holds the tags of one set, the context banks, the CD and result registers with the
forwarding of the Update loop and forwarding section, the miss entries with their held events, the
pending slots with links and the free-slot map, the push queue, the replay queue, the fill sequence,
the fill port, the miss request queue with its stall at OUT, and the host. Events carry a
sequence number per flow, and a context is the sequence number of the last event applied to it
with its dirty bit. Whether two events may combine is chosen freely at each event.

- Every event is applied exactly once and in order (checked at UP), and when the block is idle
  every accepted event has been applied and all pending slots are free.
- The victim context taken at the second fill op's UP contains every applied update of the victim,
  and a clean victim equals host memory.
- A FETCH is served only when host memory holds the flow's newest context, and a fill installs the
  newest context.
- Cover points require that the model reaches: an event of a filling flow replayed, the victim
  forwarded from the result register, a FETCH queued behind a WRITEBACK of its flow, a miss waiting
  for a miss entry, an append waiting for a slot, a combine into a held event, and a replay
  returning ahead of its flow.
- Deadlock: from every state an idle state is reachable (liveness). The clock rule idles in a
  self-loop once the event budget is spent, so only stuck states are reported as deadlocks.

Sizes and results
~~~~~~~~~~~~~~~~~

========== ============================================================ ========== ======
Model      Size                                                         States     Time
========== ============================================================ ========== ======
messages   4 flows, 1 set of 2 ways, 3 miss entries, 2 parked events    16,978     1 s
           per entry, 4 requests in transit, 3 core resets, 2 flushes
pipeline   4 flows, 1 set of 2 ways (1 valid at start), 2 miss entries, 3,311,012  150 s
           3 pending slots, push queue 3, replay queue 4, miss request
           queue 2, 3 events per flow and 5 in all
========== ============================================================ ========== ======

Times are wall time on four threads, compiled with -O2 -mcx16. Most of the pipeline time is the
liveness check (the state search alone takes 14 s). At these sizes the replay queue holds at most
three ops and the push queue at most one word, and the drain never reads a slot whose word is still
in the push queue: at most two pushes are made while a list drains, and the three slots between two
drains write them.

What the models leave out:

- Message model: the pipeline and the pending lists. DATA and NEW are one message.
- Pipeline model: the merger window, tag ECC replays and scrubs, the flush and init walks, core
  reset and SYNC, rate port back-pressure, and the write buffer depth. With one set a write buffer
  holds at most one entry, so the buffer stall and the four-entry case of the Bank writes section
  are not covered.

Decisions
~~~~~~~~~

The specification leaves these points open. The models fix them as follows, and the RTL must do the
same or be checked again.

- Misses take effect at TC: allocation, combining into the held event and pushes are done there,
  and the FETCH enters the miss request queue at OUT.
- The draining mark is set when the first fill op is loaded into the issue register (slot f), so
  the op at TC in cycle f already sees it. The op at TC in cycle f+1, issued one slot before the
  fill, must see it, because the drain makes its first read in that cycle. A mark seen only from
  f+2 on loses that op's event and leaks a slot in the model.
- The drain works from the list as it stood at the start of the cycle. The entry and its tail slot
  are freed in the cycle that issues the held event.
- The second fill op writes the tags at its TC, with the victim picked from the tags that the first
  op read. Pending ops take their way from the new tags.
- The forwarding compares use the flow of the context that an op reads. For the second fill op
  that is the victim's flow, so its result register is never forwarded to the filled flow.
- The fill data travels with the first pending op, so the next fill can be taken as soon as the
  previous one has issued its last op.
- A fill is taken when the miss request queue has a free entry in that cycle. An op at OUT that
  finds it full stalls every stage.
- No new event issues while the replay queue holds an op.
- The host answers a SYNC only after every fill that it sent before it has been taken, and it may
  cancel outstanding fetches once it has received a SYNC.
- The flush walk starts when no miss entry is in use. The model ends the flush when the walk has
  queued its last WRITEBACK, and the block ends it only once that WRITEBACK has left the port.

Rules the models add
~~~~~~~~~~~~~~~~~~~~

Two rules of the specification as written fail in the models. The models check the design with
the rules below instead, and the sections named must be changed to match.

- Replays (Tag errors and replays). The flow rule applies to new events only. A replay that goes
  back to the queue goes to its head, and only one replay is between issue and TC at a time. As
  written, a replay that reaches TC while a younger op of its flow is still queued (for example
  because a fill took the issue slots in between) goes behind it, and the two events of that flow
  are applied out of order. Returning to the tail fails the same way,
  and so does returning to the head with two replays of one flow in flight.
- SYNC (Init walk and SYNC). The SYNC request carries a tag that a core reset does not clear and
  that changes at every core reset, and the SYNC fill echoes it. The block ends its wait only on
  its own tag and discards other SYNC fills. Without the tag, two core resets within one SYNC round
  trip let the answer to the first SYNC end the second wait, a fill of a FETCH sent before the
  second reset is installed as the answer to a later FETCH of its flow, and a FETCH is then served
  ahead of a WRITEBACK of its flow.

Floorplan and clocking
----------------------

The block is placed flat in one rectangle. The SRAMs set most of the floorplan: the eight context
banks and the pending macro stand in one row on the south edge, the four tag macros sit in the
north-west, and the four streams enter on the north edge. Fill and write data run west to east
between the two macro groups and drop into the bank channels, and read data comes back up through
the channels to the update stage in the middle of the block.

Outline
~~~~~~~

The outline holds 54% of the core with standard cells and macros together, at 4:3. We size it
from the synthesis of the full design at ``MISS_ENTRIES`` = 8, with the growth that the flow adds
before placement ends counted in (``make outline``, run r04):

========================================== ===========
Item                                       Area (um2)
========================================== ===========
standard cells after synthesis (69,508)    9,209
DFFHQN to SDFH swap                        891
taps and placement repair, 7%              707
standard cells at placement                10,807
9 x fakeram_256x128 (16.72 x 84 um)        12,640
4 x fakeram_256x64 (16.72 x 42 um)         2,809
total                                      26,256
core at 54%                                48,622
========================================== ===========

A 4:3 core of 48,622 um2 is 254.664 x 191.16 um (4,716 sites of 0.054 um, 708 rows of 0.27 um).
The die adds a 2.16 um margin on every side, which puts the core origin on both the row grid and the
M4 track grid of the SRAM pins, so the die is 258.984 x 195.48 um. The placement of r04 measured
53.3%, inside the 2-point tolerance that the flow's check holds.

RTL freeze
~~~~~~~~~~

The RTL is frozen with this outline and the north edge pin order of the Pins section below, which
is the transport engine's order. Both are fixed in the flow (``flow/floorplan.mk`` and
``flow/floorplan.tcl``). A later RTL change needs a reason from a report, a review or a failing
test, and the outline is not recomputed for it while utilization stays within 2 points of 54%.

Bank row
~~~~~~~~

The row runs west to east as C0 C1, C2 C3, C4 C5, C6 C7 and P. Every fakeram has its pins on one
long edge (M4), so the west macro of each pair is mirrored and the two pin edges face a shared
channel. The back edges of neighbouring pairs abut, so no rows are left between them. The pending
macro is mirrored as well and faces its own channel at the east end, next to the miss logic.

- Width: nine macros take 150.48 um, and the 104.18 um left make four channels of 20.86 um and an
  east channel of 20.65 um beside the pending macro.
- Each channel keeps a 2 um halo on both macro edges, which leaves 17.65 um of rows for its banks'
  write buffers, collars and hold buffers. Rows narrower than 14 um beside a macro get no taps, so
  the channels stay well above that.
- The row is 84 um tall and flush with the south core edge, so no row is cut below it.

Tag block
~~~~~~~~~

The four tag macros form two facing pairs, T0 T1 and T2 T3, with the same 20.86 um channels,
above C0 to C3. The block is 108.63 um wide and 42 um tall, and its top lies 32.52 um below the
north core edge, in the band that holds the event port, the merger and the lookup. The 32.64 um
between the bank row and the tag block carry the bank buses and the update stage.

Pins
~~~~

All signal pins are on M5 on the die edge. The north edge carries the four streams in the
transport engine's order, event, rate, miss request and fill, each as its valid, its data from
bit 0 upward, and its ready:

=============== ====
Stream          Pins
=============== ====
event           100
rate            68
miss request    164
fill            156
total           488
=============== ====

Over 254.664 um that is one pin every 0.52 um, nearly 11 M5 tracks apart. The south edge is SRAM except
for the five channels, so its 110 pins go there: clocks, core reset and ``scan_en`` in the middle
channel under the root of the tree, the ring in the channel beside it, the TAP in the east channel,
and one ``scan_in``/``scan_out`` pair per chain in the channel nearest the chain's strip.

Clock trees
~~~~~~~~~~~

- ``clk`` has one tree from the middle channel. It feeds the registers directly and through the
  clock gates, and feeds the ring domain through the test clock mux in scan.
- ``ring_clk`` enters beside the ring node and reaches its registers through the mux, so in
  function mode the subtree below the mux is the ring clock's tree.
- ``tck`` has a small tree of its own for the TAP.
- Synthesis gives one clock gate to each enable. Before the tree is built, every gate with more
  than 24 flops is copied until each copy drives one compact group of at most 24, found by
  halving the group across its longer side, and each copy is placed at its group's middle. The
  tree builder then gives each copy a small subtree. Leaves hold at most 10 flops within 24 um,
  because a 14-flop leaf 42 um across reached 217.7 ps of slew at the typical corner in r06.
- The SRAM clock pins are not given a macro tree. The tree builder would clock them well ahead of
  the flops that exchange data with them. They are taken off the clock net before the tree is
  built and then joined to the input of the nearest leaf buffer of the ungated ``clk`` tree, one
  buffer stage ahead of the flops. A branch behind a clock gate never serves, because the SRAMs are
  clocked in every cycle. That planned early offset (about 40 ps at SS) gives the read paths the
  time that they need most and lets macro input hold close with little buffering.
- After the tree, the constraints are read again so that the port budgets count from the measured
  mean clock arrival, and timing is repaired against them.

Scan chains
~~~~~~~~~~~

Every DFFHQN outside the TAP and the synchronizers becomes the SDFH of the same drive after the
floorplan, and 16 chains are stitched from the global placement. The flops are cut by x into 16
strips equal in count within one flop, and each chain climbs the west half of its strip and comes
down the east half, so it starts and ends near its pin pair. The ring domain's flops of a strip sit
at the top of the climb between two lockup latches (DLLx1), so every chain starts and ends in the
``clk`` domain. A lockup latch is also put between two neighbours of a chain more than 60 um
apart.

Timing closure
~~~~~~~~~~~~~~

Each repair works on an estimate of the wires, and the slack it leaves is read again on sign-off's
extraction after routing. We measured the loss (estimated slack less extracted slack) on r14's
databases at the 1,000 worst setup endpoints (slow corner) and the 1,000 worst hold endpoints (fast
corner) of its sign-off timing. Every endpoint kept its name through the stages.

============================ ============ ============ ========== ==========
Loss (ps)                    Setup, tree  Setup, GRT   Hold, tree Hold, GRT
============================ ============ ============ ========== ==========
Median, 1,000 worst          -6.8         -16.4        3.8        4.3
95th percentile, 1,000 worst 124.8        20.2         15.0       13.4
95th percentile, 100 worst   172.5        48.4         22.3       18.2
Largest                      223.0        66.9         63.3       20.1
============================ ============ ============ ========== ==========

GRT is global route.

- The setup tail at the tree is one bus. The 89 ``up_context`` endpoints lose 131 ps (median) at the
  tree and 20 ps at global route, because their nets are routed 2 to 3.6 times their Steiner length
  through the north channels. Without them the 95th percentile is 51.5 ps at the tree and 6.4 ps at
  global route. Global route sees the detour, so that repair carries it.
- Against the extraction, the placement estimate's signal wires need 0.187 fF/um and 33.3 ohm/um
  (the platform gives 0.173 and 32.3). The built tree's wires extract 1.18 times the M5 resistance at
  the median and about 1.4 times on the leaves, which run on M2 and M3. The hold loss at the tree
  came from that clock resistance.
- After the tree is built the estimate takes these fitted figures (37.9 ohm/um and 0.169 fF/um for
  the clock). On r14's databases that leaves a tree-stage setup loss of 40.1 ps at the 95th
  percentile without ``up_context``, and a hold loss of 10.5 ps at the 95th percentile of the 100
  worst.

The repair margins follow from the loss that is left. They apply to repair only, so the SDC's
uncertainty and the sign-off limits stay as they are.

============== ====== ====== ================================================================
Repair         Setup  Hold   Basis
============== ====== ====== ================================================================
After the tree 40 ps  10 ps  95th percentile with the fitted wire estimate, ``up_context`` left
                             to global route
Global route   20 ps  10 ps  setup the 95th percentile of the 1,000 worst; hold the largest
                             loss of the 100 worst (20.1 ps) at the SRAM inputs, which carry
                             10 ps more hold uncertainty on their clock pins, and 10 ps elsewhere
============== ====== ====== ================================================================

With 20 ps of hold margin on every endpoint at global route, r16's repair took 55 minutes and 2,914
buffers, mostly on scan shift paths, while the loss at the SRAM write-data inputs, where the
register branch's clock meets the data, was the one that reached 20 ps (41 of the 100 worst hold
endpoints at ``u_bank_ram_5`` in r14).

The merge rule's count sum is a prefix adder. Its carry decides the window gates' loads, and the
loop from an entry's count bits through the sum back to its own gate's enable also holds the
gate's subtree (about 150 ps at SS), which no skew can move, since a delay on the gate moves both
ends of the loop. With a ripple sum of 17 MAJ cells that loop missed by 56 ps after the tree
(r15). With the prefix adder and the skew stage delaying the window gates, the tree read -2.9 ps
(r16).

Slew is lost in the same way on long leaves. The routed r14 read 175.7 ps of clock slew at TT at a
leaf 42.8 x 28.9 um across, while every leaf no wider than 38 um stayed at 44.8 ps or under. Leaves
over 30 um on either side are therefore halved after the tree is built, each new part driven by a
copy of the leaf buffer on the same input net. The scan enable is built as a tree at stitching,
with at most 16 SE pins within 24 um behind each BUFx4, because r14's repair left last-level
buffers driving up to 95 SE pins and two of them routed above 0.3 ns at SS. Every sign-off mode
holds ``scan_en`` constant, so the flow's own constraints time no setup path from it.

The last picoseconds are closed after routing, in ECO passes on the routed database
(``flow/eco.tcl``, ``flow/eco_view.tcl``, settings in ``flow/eco.mk``). Each pass times the
database on its own extraction, which is the file that sign-off extracts, with the flow SDC and
the SRAM clock pins' setup uncertainty put back; by mode and corner that view equals sign-off's
worst setup and hold within 0.01 ps (r17's earlier ECO round and r18). A pass moves port registers
that stand more than the port-skew limit less 6 ps from the mean, gives clock sinks over 52 ps of
slew a copy of their driver, buffers data pins over 275 ps, swaps Vt and repairs setup with 25 ps
of margin (the loss from a pass's view before its route to the routed database), and repairs hold
with the flow's 10 ps; it is routed and extracted before the next pass, and the round stops when
its view passes. In r18 two passes closed every class, and the third found the view passing.
A driver's own output pin counts as a data pin. A pin of the clock network other than a sink that
is over 275 ps is not given a repeater, which would clock its registers one buffer later: its
driver moves to the middle of the pins over the limit where they are all its loads, and a copy of
the driver on the same input net drives them from there otherwise. The view keeps the moved nets'
extracted parasitics until they are routed, so the next pass's view is the first to time the new
arrivals. The route keeps the tree's non-default rule, and the nets that carry it are drawn again
under it.

The final database is the ECO round's (``FINAL_VARIANT=eco``). An area pass on it
(``flow/area.tcl``, ``flow/area.mk``, ``make area``, judged with ``FINAL_VARIANT=area``) can take
standard-cell area back. In the same view, it takes out hold buffers whose endpoints keep the
10 ps hold margin at the fast corner without them, and gives buffers and logic cells the smallest
size that keeps 25 ps of setup margin and 275 ps of data slew, at the cell's own output pins as at
its loads. It touches no clock net, clock gate, flop or latch. It is routed and extracted like an
ECO pass, with a route of every signal net, and ECO passes follow while its view misses. In r18c
it took 257 um2 back (56.3% to 55.7%), and one ECO pass closed the 34 ps of setup that its route
cost.

The flow SDC gives the SRAM clock pins 18 ps of hold uncertainty as a pin entry. OpenSTA keeps one
uncertainty entry per pin, so the same entry gives them the clock's setup uncertainty again, and
every stage times the SRAM inputs as sign-off does.

Power grid
~~~~~~~~~~

===== ===================================================================
Layer Straps
===== ===================================================================
M1 M2 standard cell rails, 0.018 um, every row
M5    0.12 um pairs at 5.4 um; over each SRAM 0.12 um pairs at 2.7 um, joined to its M4 rails
M6    0.288 um pairs at 5.4 um
M7    0.544 um pairs at 12.5 um
M8    1.6 um pairs at 12.5 um, one pair through each bump row
M9    three 1.6 um pairs under each bump column, 4 um apart within a pair
      and 8 um from pair to pair
===== ===================================================================

The bumps are a 5 x 4 array at a 50 um pitch, centred on the die, with VDD and VSS alternating like
a checkerboard, so each rail has ten bumps. A bump pad is taken as 16 um square, and two M9 straps
of its own supply lie under it. With one pair a column (r06) most of the drop was the current
spreading from the pad along a single strap; the three pairs and the denser M8 took the drop on
r06's database from 2.77% to 2.09% (run r09).
Vias between M6 and M7 are cut at a 0.078 um pitch and between M8 and M9 at 0.114 um, because
pdngen's default arrays break the deck's via spacing there.

The static drop is held to 3% per rail at 1.25 times the power of the sustained hit-and-fill
workload. Drop is linear in current, so the limit at the workload's own power is 2.4%, which is
15.1 mV of the 0.63 V slow-corner supply. The workload power counts 3.0 mW for each 256x128 macro
and 1.5 mW for each 256x64 macro. The Liberty of both already gives 2.65 mW with the clock
running, so sign-off adds 0.35 mW to each 256x128 macro and nothing to each 256x64 macro, whose
1.15 mW of excess stays in as margin.
