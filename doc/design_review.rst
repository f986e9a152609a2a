Design review
=============

The block plan was reviewed against the statement of work before design work began, and a second
review read the plan again later. Each finding below was worked as a concrete case. The table gives
the failing case, its severity, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their plusargs (``test=NAME``).

Cycle numbers count from a fill's issue slot f. An op issued in slot s is in TR in s+1, TC s+2, CR
s+3, CD s+4, UP s+5 and OUT s+6.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Event E of flow V issues at f-1 and the fill picks V's way. E updates in f+4, but the fill
       read V's bank in f+3, so the writeback lacks E's update, and is dropped if V was clean.
     - critical
     - The victim context is taken at the fill's second op's UP through the loop select, and the
       dirty bit is decided there.
     - ``test=evict`` (events of the victim one, two and three slots ahead of the fill);
       pipeline model
   * - 2
     - Hit on V at f-1, fill with k = 1 evicting V, next event of V at f+3. Its fetch could reach
       the queue before V's writeback, and the host would serve the fetch first.
     - critical
     - Fetches and writebacks enter the miss request queue from one stage (OUT) in op order.
     - ``test=evict`` (that sequence; the host model fails a fetch that overtakes a writeback);
       message and pipeline models
   * - 3
     - Fill for X with k = 1; an event of X issued at f-1 finds X's entry at TC and parks after the
       drain has read its slot. The event is lost and its slot leaks, about 128 such cases stop
       issue for good.
     - critical
     - The entry is marked draining when its fill issues; an op that finds it draining is replayed
       behind the last pending event; pushes pass through a queue that writes in free cycles.
     - ``test=races`` (events of the filling flow and misses of other flows one, two and three
       slots before the fill); free-slot count 256 at the end of every run; pipeline model
   * - 4
     - A new 400 Gb/s flow misses and parks one slot per event; 255 slots are gone after 612
       cycles of the 1,875-cycle round trip, and every hit stops.
     - critical
     - Each miss entry holds its newest event in flops and combines arriving events into it.
     - ``test=miss`` (a line-rate missing flow beside hits of other flows, hit rate measured
       during the miss)
   * - 5
     - The board holds ``trst_n`` low with TCK parked; synchronously reset TAP flops keep their
       power-up values and test controls come up unknown.
     - critical
     - TAP flops are reset asynchronously by the TAP reset synchronizer and are not scanned.
     - four-state Icarus run (``make xcheck``), ``trst_n`` pulsed with TCK stopped
   * - 6
     - With the invalid-way search fixed at way 0, flows 0x000000 to 0x0000FF all land in bank C0
       and hits run at 502 per kcycle (256 sets of one bank take 510 cycles).
     - major
     - The invalid-way search starts at ``set[2:0]``; forwarded ops skip the bank read; a write
       to a buffered set replaces that entry.
     - ``test=workload`` (sequential working set, ``hit_events_per_kcycle`` 1,000)
   * - 7
     - A at n, B at n+1, A' at n+2: A' reads A's bank too early and the loop compare sees B.
     - major
     - The CD register also takes the result register, selected by a compare made at CR; the
       buffers load one cycle after UP.
     - ``test=order`` (A,B,A and A,B,C,A on one bank and across banks)
   * - 8
     - Events that keep issuing during a flush keep miss entries live and the flush never starts;
       a fill during the walk leaves a dirty context behind it.
     - major
     - The event port closes at the flush request and new events are held; the events already
       accepted issue, outstanding fetches return and drain, and then the walk runs. The first
       version held the merger window too, so events accepted before the request were applied
       after the flush; the bench found it at seeds 24, 36, 37 and 44 of ``test=flush``.
     - ``test=flush`` (flush with misses outstanding and events arriving, then host memory
       against the model)
   * - 9
     - BIST started in traffic reaches the pipeline, and March C- leaves the pending lists zero.
     - major
     - The test is started with the block idle or in the init walk, which it stops; the ports are
       held low from its start until a core reset, and a core reset reruns the init walk.
     - ``test=tap`` (MBIST through the TAP, then a core reset and traffic; a test started in the
       init walk leaves STATUS bit 0 low)
   * - 10
     - A stuck tag bit gives a non-zero syndrome on every read, and a replay that reads the tags
       again loops forever.
     - major
     - The replay carries the corrected set and does not read the tags again; the write-back is a
       scrub; replays are counted.
     - ``test=ecc`` (an injected single error that persists after the scrub, and a double error)
   * - 11
     - Sign-off adds the configured macro power to the Liberty's 2.65 mW, so 3.0 and 1.5 mW
       configured would count the macros twice and fail the IR limit.
     - major
     - 0.35 mW is configured for each 256x128 macro and none for each 256x64 macro; the 1.15 mW
       left on each tag macro stays as margin.
     - the sign-off power and IR run of r06: its power report gives 2.652 to 2.659 mW for each
       256x128 macro before the 0.35 mW is added and 2.660 to 2.661 mW for each 256x64 macro, so
       3.0 mW and about 2.66 mW are counted; the block totals 50.1 mW and drops 2.77% (VDD), an open
       miss
   * - 12
     - Four hits on way w just before a fill whose victim is in w leave w's buffer full at the
       victim read; the fill takes k+3 cycles.
     - minor
     - The victim read never waits.
     - ``test=evict`` (that sequence, ``fill_overhead_cycles`` 2)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hits E4 to E1 on different sets of bank 0, then a fill whose victim is in bank 0. The victim
       read does not wait and does not drain, while E2's write arrives at a full three-entry
       buffer, so E2's context update is lost.
     - critical
     - Four-entry buffers; ordinary reads still stall at three entries, so the fourth is free for
       the write that arrives during a victim read.
     - ``make test-entry3`` (six hits to bank 0, then a fill whose victim read meets three
       entries: entry 3 is loaded and its data read back); no run of ``test=evict`` loads entry 3
   * - R2
     - A has a single tag error in way 0 of set S; a fill of B into S issues right behind A's
       event and gives way 0 to B. The replay of A's event uses its old word, updates B's context
       and the scrub writes A's tag over B's.
     - critical
     - A replay whose set a fill has written since it read the tags discards its carried word and
       scrub and reads the tags again.
     - ``test=ecc``
   * - R3
     - A fetch of F is outstanding when the core alone is reset. After the reset F misses again;
       the first fill is taken as the answer to the second fetch and the second fill has no entry,
       or matches a later fetch with data older than a writeback.
     - critical
     - After a core reset the block sends a SYNC request; fills are discarded and events held until
       the host's SYNC answer, which follows every earlier fetch.
     - ``test=sync``; message model
   * - R4
     - Sixteen flows miss and all entries wait for the round trip. Issue that reserves an entry for
       every event in flight issues nothing for about 1,875 cycles, although every later event
       would hit.
     - critical
     - Issue without reserving; a miss that finds no entry or slot, and every miss behind it, goes
       to the replay queue in order; new events are held only while such a miss waits.
     - ``test=miss`` (all entries busy, hit rate of other flows measured)
   * - R5
     - The TAP alone is reset during March C-; the test stops with sets of all ones, which decode as
       valid lines with dirty contexts, and the ports reopen. The first fill into such a set writes
       an all-ones context to the host.
     - critical
     - A core-domain flag set at the start of the test holds ``event_ready`` and ``fill_ready`` low
       until the next core reset.
     - ``test=tap``

Protocol model findings
-----------------------

The two Murphi models found two faults in the plan as first specified. Both fixes are in the
specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Flows B and C hold both miss entries; A1 of a new flow waits for an entry and A2 queues behind
       it. B's fill frees an entry and A1's replay issues, C's fill takes the next slots, and at TC
       the flow rule sends A1 behind A2, so A2 is applied first.
     - critical
     - The flow rule applies to new events only, a replay that returns goes to the head of the
       queue, only one replay is between issue and TC, and no new event issues while the queue
       holds an op.
     - pipeline model; ``test=miss`` (every entry held, the first op of a second fill in each of the
       six slots after A1's replay, A1's update before A2's; with no second fill, hits of other flows
       run while A's fill is held)
   * - M2
     - Two core resets within one SYNC round trip: the answer to the first SYNC ends the second
       wait, and a fill of a fetch from before the second reset is taken as the answer to a later
       fetch.
     - critical
     - The SYNC carries an 8-bit tag that a core reset does not clear and steps at each reset; only
       the answer with the block's own tag ends the wait.
     - message model; ``test=sync`` (two resets within one round trip, the stale fill arriving during
       the second reset, its init walk or after it; the first answer is discarded, and so is a copy
       of the second with flow bits 23:8 set; the first SYNC left unanswered, or answered after the
       second)

Closure review
--------------

The review of the first routed pass (r06) and of the frozen RTL's placement (r08) found the
following. The fixes are in the flow, the bench and the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``make signoff`` stopped when ``signoff run`` failed, so the scan, four-state, MBIST and
       check-final scripts never ran on a failing database.
     - major
     - Every own check runs whatever the verdict, each result is kept in build/signoff, and the
       target fails at the end if any failed.
     - the ``signoff`` target; run r09
   * - C2
     - The own scripts had never been seen to reject a bad input.
     - major
     - Each one gets a bad input made from the final results (swapped chain, untied reset, masked
       fail flag, moved pin, lifted macro). The four-state RTL run missed an unreset TAP output
       because ``tck`` fell from X at time 0, and was fixed; check-final has no macro verdict,
       which check-floorplan holds on the placed database.
     - ``make probe-checks`` (tests/cases/README.rst)
   * - C3
     - The four-state run carried no traffic, because the SYNC tag is not reset and stays X, so a
       reset bug behind the SYNC wait could hide.
     - major
     - The runs give the two unreset flops a value from the seed before the first reset, answer
       the SYNC, and send a miss, its fill and hits with every control output checked.
     - ``make xcheck``, ``make gatesim-x``
   * - C4
     - The interface left open whether a superseded SYNC must be answered, and when ``ring_out``
       goes idle in a ring reset.
     - minor
     - A superseded SYNC need not be answered and its answer is dropped; ``ring_out`` is idle from
       the ring cycle after the reset is sampled (interface, Fill stream and Register ring).
     - ``test=sync`` cases 3 and 4; ``test=ring`` idle window
   * - C5
     - Hits on one bank were quoted at about 500 per kcycle and measured at 533, and a mutant that
       reads the bank for every op (``cr_read_wanted`` held at 1) survived.
     - minor
     - Hits over n sets of one bank take 2n - 2 cycles per n events; the bank reads of each op kind
       are stated (specification, Bank writes).
     - ``test=order`` (400 events in 750 cycles exactly; every update edge of a hit, miss and hit
       stream with a stall in CR)
   * - C6
     - The placed picture of r08 left the north-west corner above the tag macros and an east
       strip nearly empty while the logic crowded the centre.
     - minor
     - The specification's floorplan section shows the final placement against the data flow.
       The macros and the north band stay: of the 9,250 cells on r09's failing paths at global
       route, none lies in the north-west corner and 8 lie in the east strip.
     - runs r09 and r11
   * - C7
     - Useful skew ran only as a post-route ECO, whose detailed route stopped in pin access
       (DRT-1231), so ``make signoff`` could not complete.
     - major
     - The skew stage runs in the clock tree step after the first setup repair, and its delay
       cells are legalised before global routing. The ECO route destroys the wires of every net
       on a cell that DRT-1231 names and routes again.
     - runs r13 and r14 (clock tree logs, skew lines); the ECO round of r14
   * - C8
     - The merger window's clock-gate enables missed setup by 50 ps: the flops behind each gate
       launch the same loop, so skew cannot help, and the RVT gate's enable setup is 57 ps.
     - major
     - Clock gates take the SLVT ICG (34 ps enable setup at SS).
     - runs r13 and r14: -34.3 and -79.8 ps after the first repair, neither on the window
   * - C9
     - The ``tck`` tree had no leaf buffers, and the TAP flops saw 120 ps of clock slew at TT.
     - major
     - Each ``tck`` leaf is split into groups of six flops, each behind a buffer of its own.
     - sign-off ``clocks`` on the closing run
   * - C10
     - Five chain ends behind bank write-buffer gates were port registers clocked 98 ps after
       the mean (limit 53 ps).
     - major
     - Every chain begins and ends on an ungated flop.
     - sign-off ``clocks`` (port skew) on the closing run; doc/integration_figures.rst
   * - C11
     - 224 pins on 42 nets broke the 0.3 ns slew limit after routing, all passing at the placement
       estimate.
     - major
     - Slew and load repair with 20% margin at placement and global route, and the ECO's
       repair_design on the extracted parasitics.
     - sign-off ``electrical`` on the closing run
   * - C12
     - 88% of 10,001 hold buffers sat on scan shift paths between flops of different gated
       branches, and utilization ended at 56.5%.
     - major
     - Chains follow the clock groups, with a buffer beside each timing-critical flop that drives
       a chain.
     - runs r13s and r14 (hold buffers at the tree 7,898 to 2,719); check-final on the closing run
   * - C13
     - The ``rtl`` item fails while ``equiv`` passes on the same netlist.
     - major
     - The check left 60 RTL registers unpaired where Yosys merged 21 equal flops and recoded
       ``fill_state`` one-hot, although either alone proves clean. Synthesis now keeps the RTL's
       state encoding (``-nofsm``), and a lockstep simulation of RTL and netlist compares every
       flop.
     - ``signoff run --only rtl,equiv`` on r15's netlist (both pass); ``make lockstep`` on r15
   * - C14
     - Every repair worked on the wire estimate with no setup margin, and r14 lost 38.6 ps of setup
       between the tree and sign-off and about 20 ps of hold between global route and sign-off.
     - major
     - Margins from the measured loss (40 ps setup and 10 ps hold after the tree, 20 and 20 ps at
       global route), with the tree's estimate fitted to the extraction (specification, Timing
       closure).
     - correlation on r14's databases (runs/r15_closure.rst); runs r15 and r16 at the tree and at
       global route
   * - C15
     - A leaf behind a gate copy spread 42.8 x 28.9 um, and routed it read 175.7 ps of clock slew at
       TT (limit 60); the tree builder cut the copy's group by count alone.
     - major
     - Leaves over 30 um on either side are halved after the tree, each part behind a copy of the
       leaf buffer.
     - clock slew study on r14 (runs/r15_closure.rst); tree logs of r15 and r16; sign-off
       ``clocks`` on the closing run
   * - C16
     - Repair left scan enable leaves of up to 95 SE pins, and two routed above 0.3 ns at SS.
     - major
     - The scan enable is built at stitching as BUFx4 leaves of at most 16 SE pins within 24 um,
       and its setup paths, which no sign-off mode times, leave the flow's repair.
     - placement logs of r15 and r16; sign-off ``electrical`` on the closing run
   * - C17
     - With useful skew in the tree step, each window gate's first copy was never delayed, since
       the flops behind it close a loop through the count sum back to its own enable.
     - major
     - The skew stage leaves a gate's own loop out of its launch slack and runs up to eight passes;
       the count sum is a prefix adder, since the loop itself no skew can move.
     - runs r15 (first and second tree) and r16 at the tree
   * - C18
     - The ECO route stopped on DRT-1231 again with padding on the new cells and their
       neighbours' nets released; most violations were M1 and M2 spacing on clock nets under the
       tree's double-spacing rule, away from the new cells.
     - major
     - The round's edits are saved, each route attempt is a fresh process from that database with
       the router's own check run before it, Vt swaps come first and new cells go only into the
       fillers' gaps. On r16's copy the markers came back on nearly every clock net under the
       non-default rule (all above the leaves), so the ECO route now takes the rule off. On r17's
       copy the second attempt routed to zero violations, DRC and LVS clean at sign-off.
     - ECO on copies of r14 (runs/r15_closure.rst), r16 and r17 (runs/r16_r17_closure.rst);
       signoff/pending (eco)
   * - C19
     - ``u_regs.byte_step`` to ``up_terms``: the clamped byte step launched 25 ps after the
       capture at ``up_terms``, behind the constants' clock gate and two buffer stages (r16 at
       global route, -18.5 ps at 36 endpoints; -8.6 ps at 19 routed).
     - major
     - The byte step loads by enable on the ungated clock (RTL). It then hung on a late leaf of
       the register tree in r17 (launch 32 ps after the capture, -10.1 ps at 15 endpoints at
       global route), and the path through the shift and multiply is about 35 cells deep.
     - runs r16 (routed) and r17 (global route); runs/r16_r17_closure.rst
   * - C20
     - ``g_loop_select[*].up_loop`` to ``result_context``, the one-cycle update loop (r16 routed,
       -13.6 ps at 10 endpoints).
     - major
     - No RTL change: the path is the loop's select fan-out and about 36 cells of update logic,
       with no one stage to move. On r16's copy the ECO's Vt swaps closed it.
     - r16 routed sign-off; ECO edits on r16's copy (runs/r16_r17_closure.rst)
   * - C21
     - One window gate loop, ``event_q`` to its own ``u_entry_gate.u_icg/ENA`` (r16 routed,
       -13.1 ps, one endpoint).
     - minor
     - No change beyond the prefix adder: closed by the ECO's Vt swaps on r16's copy, and gone
       from r17's global route.
     - r16 routed sign-off; r17 at global route (runs/r16_r17_closure.rst)
   * - C22
     - Every input's hold budget counted from a register that the skew stage delayed after the
       flow had picked it, so sign-off found 82 to 152 input hold misses (r16, -44.2 ps).
     - major
     - The SDC is read again after the skew stage, and the ECO reads it again on the extracted
       tree.
     - r16's sign-off and ECO edits; r17's sign-off (runs/r16_r17_closure.rst)
   * - C23
     - A gate copy's group spanned the two channels beside a bank macro pair, its middle fell in
       the macros, and the leaf on the far side ran 43 um (452 ps of clock slew, -76.7 ps hold at
       global route, r17a). A tck leaf reached the reset synchronizer 100 um away (126.5 ps at
       TT, r16).
     - major
     - Gate groups and tck leaves no wider or taller than 30 um.
     - r17's tree log (0 long leaves) and sign-off ``clocks``
   * - C24
     - Six ``scan_in`` ports met a flop's SI with no buffer, and ``u_tap.scan_level`` ran 120 um
       from an INVx1 under a do-not-touch that no repair could lift (486 ps at SS), r16.
     - major
     - A buffer on each unbuffered ``scan_in`` before the tree; the wrapper buffers' input nets
       are released for the tree stage's slew repair.
     - r17's tree log (12 buffers) and sign-off ``electrical``
   * - C25
     - The ECO round's own view read +0.1 ps before its route and sign-off -32.7 ps after it
       (r17's ECO round). The flow SDC's hold uncertainty on the SRAM clock pins had replaced
       their setup uncertainty, so every flow stage since r17 timed the SRAM inputs 32 ps short,
       and the round's new nets cost about 25 ps once routed.
     - major
     - The round's view puts the SRAM pins' setup uncertainty back, reads the routed database's
       own extraction, and carries the measured 25 ps as setup margin; each pass is routed and
       extracted before the next. By mode and corner the view equals sign-off within 0.01 ps on
       r17's ECO database. From r19 the flow SDC sets the setup value on those pins beside the
       hold value, so every stage times them as sign-off does.
     - ``make -C flow mode-view`` on r17's ECO database against its sign-off run; run r18
       (runs/r18_eco.rst)
   * - C26
     - A port register, ``u_bank_ram_5.collar_expect``, was clocked 55.1 to 57.7 ps after the
       mean (limit 53.3): its leaf buffer sat at the far end of a long net (r17, r17's ECO round).
     - major
     - Each ECO pass measures the port registers against the mean as the port budgets do and moves
       one beyond the limit less 6 ps to a nearby leaf net nearer the mean whose clock pins stay
       under the slew limit, or gives it a copy of the buffer above its leaf.
     - run r18, sign-off ``clocks`` (runs/r18_eco.rst)
   * - C27
     - Data slew at the clk tree's leaf buffers ``clkbuf_leaf_132`` to ``_138`` (0.36 ns), on one
       52 x 59 um tree net, and at two repair buffers on one long net (0.40 ns), r17.
     - major
     - Each ECO pass buffers a net with a pin over 275 ps at either corner halfway to those pins;
       a tree buffer whose every load is over moves to them instead, so the leaves keep their
       place in the tree.
     - run r18, sign-off ``electrical`` (runs/r18_eco.rst)
   * - C28
     - Two lockup latches hung directly on tree nets above the leaves, 67.3 ps of clock slew at TT
       (limit 60), r17.
     - minor
     - Each ECO pass reads every clock sink's slew and gives those over 52 ps at either corner a
       copy of their net's driver beside them.
     - run r18, sign-off ``clocks`` (runs/r18_eco.rst)
   * - C29
     - Utilization 56.3% against 54% with 2 points of tolerance (r18's final database): r17's
       synthesis grew by 1,769 cells when ABC received the same logic in another input order, and
       r18's ECO passes added 386 hold buffers.
     - major
     - An area pass on the routed database takes out hold buffers whose endpoints keep the hold
       margin without them and gives buffers and logic cells the smallest size that keeps the
       setup margin and the slew limit, followed by ECO passes while its view misses
       (flow/area.tcl). The table of area by kind (``make -C flow area-table``) decided where.
     - run r18c, ``check-final`` 55.7% and sign-off (the record of run r18c)
   * - C30
     - r18's pass 2 read hold -68.37 ps on its input where pass 1's edits had left -2.58 ps: pass
       1's data slew step moved the tree buffer ``clkbuf_4_2__f_clk`` 41 um, and its view, which
       keeps the input extraction on moved cells' nets, saw none of the 74 ps that its registers
       then clocked earlier. Scan hops between two leaf groups lost about 90 ps.
     - minor
     - Read endpoint by endpoint on a rebuilt pass 2 input. Pass 2 closed it, and the area pass
       touches no clock net. The data slew step now leaves the clock network alone (C33).
     - run r18 rebuilt, run r18c (the record of run r18c)
   * - C31
     - r18c's clock latency rose 15 ps at SS (clk 435.4 to 450.6 ps) with every clock cell
       unchanged: the ECO and area routes took the tree's non-default rule off every net, and the
       trunks' capacitance rose (``clk`` 17.9 to 20.6 fF). No own check saw the rule gone.
     - major
     - The routes keep the rule, and every net under it loses its wires and is drawn again under
       it from its global route, as in the base route. ``check-final`` fails when a net that the
       tree stage put under a rule lacks it (r18c's final database: 0 of 1,273).
     - ``check-final`` and probe ``tree-rule`` (the record of run r19); the route with the rule
       is not yet run
   * - C32
     - ``place11951/Y`` at 0.2993 ns against 0.3 ns at sign-off (r18c): the area pass read the
       slew at the pins a cell drives, never at its own output pin, and the ECO slew step
       skipped output pins over the limit.
     - minor
     - Every slew check of the area pass reads the cell's own output pins as well, and a driver
       over the limit puts every load of its net under the ECO pass's repeater.
     - edit steps on r18c's databases (the record of run r19)
   * - C33
     - The ECO data slew step took tree buffer inputs for data pins and moved a tree buffer
       (C30).
     - minor
     - The step leaves every pin of the clock network alone, found by the timer's clock network
       or the database's clock nets. Slew on the tree is counted by the view on its own and has a
       step of its own (C39).
     - edit steps on r18c's databases (the record of run r19)
   * - C34
     - r18c's worst setup path (+6.2 ps, func SS): a write buffer's ``nearly_full_q`` reached the
       combinational stall after three gates (0.76 ns), and the stall, as ``advance``, enabled
       every pipeline register (about 2,300 pins) through a six-level placement buffer tree of
       575 ps to ``cr_payload[64]``.
     - major
     - The stall is registered one cycle early from the next state of the flops that decide it,
       in 33 copies of at most about 130 enables each. Two late parts are registered for each
       outcome and applied after the copies, one gate per slice: the bank stall of the op that
       has just entered CR (the tag lookup gives its way) and the request FIFO stall
       (``miss_ready``). The first form, with both inside the copies' inputs, read -178.8 ps at
       placement; this one -27.1 ps against r18c's -31.7 ps.
     - ``make prove-stall`` (every slice's enable equals the stall table in every cycle after a
       reset; an RTL copy without the cancel is rejected), ``make bench``, placement runs
       (the records of run r19 and of its stall)
   * - C35
     - r17 grew 1,769 cells after synthesis over r16 from a four-flop change elsewhere: ABC
       received the same logic in another input order and mapped every bit of the 128-bit CD
       select larger (76 cells a bit against 61).
     - minor
     - Open. One take flag per source made the select an AND-OR of flops of 4,436 to 4,556
       cells in three input orders (7,735 to 9,362 before), but flat synthesis merged entries of
       different banks into one gate and placement grouped the entries by bit, with 23% more wire
       (r19). A form that reduces each bank's sources to one kept word in its write buffer kept
       the size to 5,388 to 5,413 cells and the wire 6% under the chain's, but placed 1.1 ps
       worse, so the chain stays.
     - synthesis in three input orders, ``make bench``, ``make lockstep``, placement of three
       forms (the records of the r19 select and of run r20)
   * - C36
     - r20's routed base had 30 event port registers 52.8 to 54.9 ps ahead of the mean flop
       arrival (limit 53.3 ps), already so at the end of the tree stage: the stage's second
       setup repair left SLVT buffers on the branch of two copies of the merger's input gate,
       and the ECO round found no later leaf within its 20 um.
     - major
     - The tree stage measures the port registers after its last setup repair and clocks each
       one that is more than the limit less 10 ps early later by a delay cell, on its gate copy
       when every flop behind the copy is early too, then reads the budgets again.
     - the step on r20's tree database, r21's tree and global route (event port registers
       within -28.1 to +3.1 ps), r21's routed base (no port register beyond the limit, worst
       52.53 ps) and ECO pass 1 (51.31 ps; sign-off's timing checks 51.3 ps), and r22's rebuild
       with the same figures; not yet in a signed-off release (the records of runs r20, r21 and
       r22)
   * - C37
     - A core reset that fell between the core's ring access and the node's view of its
       acknowledge cleared the acknowledge, so the node saw a one-cycle pulse, withdrew its
       request and loaded the read word into the register that gave the core its write data.
       The core still saw its synchronized request high after the reset, made the access again
       and wrote the read word into the register. The read register also reloaded in every reset
       cycle while the node could be taking it.
     - critical
     - The core makes no access during its reset, its acknowledge has no reset and falls only
       with the synchronized request, and the node takes the read word only once the
       acknowledge has fallen. A request made before the reset is answered once, and one made
       after it is made and answered (interface, Register ring).
     - ``test=resets`` (a core reset of four ``clk`` cycles swept across ring writes and reads of
       RATE_AI and ALPHA_INIT in steps of 250 and 500 ps at four phases of ``clk``), ``make
       test-handshake`` (the same run with a monitor inside the block, which rejects the RTL as
       it was before the repair), run r23
   * - C38
     - The power window of ``test=workload`` accepted 406 events per kcycle, since one event in 20
       went to a new flow and eight miss entries at host delays of 150 to 600 cycles could not
       fetch that many. Power and static drop were taken at 41% of the rated event rate.
     - major
     - One event in 100 goes to a new flow and the hot flows come in runs of four events of one
       kind that the merger combines while a fill holds the window. The run prints the window's
       event rate, fetches and fills, and fails under 1,000 events per kcycle or under 204 fills,
       and a sign-off goal holds the printed rate at 1,000 or more.
     - ``test=workload`` (1,000 events per kcycle with 409 fetches and 410 fills over 40,960
       cycles at seed 1), the sign-off goal, run r23's sign-off (53.5 mW at SS, static drop
       1.22% on VDD and 1.44% on VSS)
   * - C39
     - r23's routed base read 317 to 364 ps (SS, limit 300) at all 11 loads of
       ``clknet_4_2__leaf_clk``: the tree builder put their driver ``clkbuf_4_2__f_clk`` west of
       bank macros 3 and 4 (M1 to M4 blocked) and the 11 leaf buffers in the channel east of
       them, and the route went round the macros' north ends, about 190 um. The global route's
       report already listed 9 of them at up to 323 ps. With tree pins left to the tree stage,
       the ECO round's view could not pass on this base.
     - major
     - A tree kind of the ECO slew step: a pin of the clock network other than a sink over
       275 ps gets its driver moved to the pins' middle when they are all its loads, or a copy of
       the driver on the same input net there. The move clocks the leaves earlier (74 ps in r18,
       C30), which the view sees only once routed, so the next pass repairs what it costs.
     - r23's ECO pass 1 (the driver moved 45 um east, to 136.05, 50.59 um); pass 2's view of the
       routed pass 1: no tree pin over the limit, hold -17.83 ps, which pass 2 repaired; pass 3's
       view passed, and sign-off read no data or clock slew over its limit (the record of run r23)
