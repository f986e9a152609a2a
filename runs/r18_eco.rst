Run r18: the ECO round as passes on r17's routed database, timed as sign-off times it
=====================================================================================

r18 makes no new base run. Its base stages are r17's (RTL 54931a3, flow 1e688a3), reused from
r17's build folder, whose stage signatures equal those of main; the ECO passes run on r17's routed
database. The round's own view is first made to agree with sign-off, and then each pass edits,
routes in a fresh process, extracts and times, so that the next pass starts from a routed database
that the view reads as sign-off does.

Correlation: the round's view against sign-off
----------------------------------------------

r17's ECO round (flow 8b4304a) read +0.1 ps setup before its route; ``signoff run -D variant=eco``
on the routed result read -32.7 ps at 35 endpoints. The routed database was timed again three ways
and compared endpoint by endpoint with sign-off's facts (``timing/MODE/CORNER/sta.tsv``):

1. The round's view as it stood (flow SDC, both corners in one session, the final stage's
   ``6_final.spef``): worst setup -32.66 ps and hold -0.74 ps, equal to sign-off's. The final
   stage's extraction and sign-off's are the same file but for the date line (``cmp`` found 4
   differing bytes), so the parasitics were not the gap.
2. Endpoint by endpoint, 55 of sign-off's setup endpoints under 20 ps were missing from the view's
   list under 25 ps, all of them SRAM inputs. On ``u_bank_ram_1.u_mem/wd_in[40]`` the view read
   +25.07 ps and sign-off -6.93 ps: the view's required time had no clock uncertainty. The flow
   SDC gives the SRAM clock pins 18 ps of hold uncertainty (``set_clock_uncertainty -hold`` on
   the pins); OpenSTA keeps one uncertainty entry per pin, and that entry holds no setup value, so
   the pins lost the clock's 32 ps of setup uncertainty. Every flow stage since that line entered
   the SDC (r17) timed the SRAM inputs 32 ps short of sign-off; r17's new setup groups into the
   bank macros' ``wd_in`` and ``addr_in`` are these endpoints.
3. The rest of the gap between the round's +0.1 ps and the routed -32.66 ps is the route of the
   nets that the round touched: the worst routed path (``lookup_match[2]`` to
   ``up_context[24]``) runs through ``hold16297``, a hold buffer of the round.

The view now puts the SRAM pins' setup uncertainty back after reading the flow SDC
(flow/eco_view.tcl). The flow SDC itself is not changed in this round: it is an input of every base
stage, and changing it would rebuild r17 from synthesis; the fix belongs to the next base run and
stands in signoff/pending.

With that, ``make -C flow mode-view`` timed r17's ECO database in each sign-off mode at each corner
(flow/mode_view.tcl: one session per mode and corner, that corner's libraries alone, the mode's
committed SDC, propagated clocks, on-chip variation). Against sign-off's run on the same database:

.. list-table:: r17's ECO database: the round's view by mode and corner against sign-off (ps; n is the count of failing endpoints)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, view
     - Setup, sign-off
     - Hold, view
     - Hold, sign-off
   * - func
     - SS / TT / FF
     - -32.66 (35) / 164.64 / 222.35
     - -32.66 (35) / 164.63 / 222.35
     - 11.55 / 9.79 / -0.74 (2)
     - 11.55 / 9.79 / -0.74 (2)
   * - shift
     - SS / TT / FF
     - 1174.87 / 1225.66 / 1258.97
     - 1174.87 / 1225.65 / 1258.97
     - 11.55 / 9.79 / -0.74 (2)
     - 11.55 / 9.79 / -0.74 (2)
   * - capture
     - SS / TT / FF
     - -32.66 (35) / 164.90 / 223.00
     - -32.66 (35) / 164.90 / 223.00
     - 11.55 / 9.79 / -0.74 (2)
     - 11.55 / 9.79 / -0.74 (2)
   * - mbist
     - SS / TT / FF
     - -32.66 (2) / 164.64 / 222.35
     - -32.66 (2) / 164.63 / 222.35
     - 11.55 / 9.79 / -0.74 (2)
     - 11.55 / 9.79 / -0.74 (2)

Every figure agrees within 0.01 ps. One difference had to be found first: with the platform's
sequential libraries the view read shift-mode hold at FF as +8.03 ps where sign-off read -0.74 ps.
The clock gate's arcs carry the condition ``(ENA) + (!ENA * SE)``, under which OpenSTA passes no
rising edge once SE is held at 1, so scan shift left every gated register's hold untimed; the view
now reads a run-time copy of the sequential libraries without that condition, made outside the
checkout.

The pass's own view (flow/eco.tcl, both corners in one session with the flow SDC, the SRAM fix and
the pass's input extraction) read r17's routed database as setup -45.47 ps (TNS -1.096 ns) and hold
-12.72 ps: sign-off's r17 figures (-45.5 ps, -12.7 ps).

The passes
----------

Each pass (flow/eco.tcl with flow/eco_view.tcl, settings in flow/eco.mk) reads the last routed
database and its extraction, and finds: worst setup and hold, data pins over 300 ps of slew at
either corner, clock sinks over 60 ps, and the offset of each port register's clock from the mean
of clk's registers (the port budgets' measure; 665 port registers, as sign-off counts them in
capture mode). When all of them pass, the round stops. Otherwise, in this order: port registers
beyond the port-skew limit less 6 ps move to a nearby leaf net nearer the mean, or get a copy of
the buffer above their leaf; clock sinks over 52 ps get a copy of their net's driver beside them;
data pins over 275 ps get a repeater halfway to them (a tree buffer whose every load is over moves
there instead); Vt swaps, then setup repair, with 25 ps of margin; hold repair with the flow's
10 ps and the setup margin kept (in pass 1, and later only where hold misses). Moved and new cells
go into the fillers' gaps, the touched nets lose their wires, and each route attempt is a fresh
process. The final stage's report then extracts the routed database for the next pass.

Three runs of the round were made, each from a clean checkout with r17's build folder:

- r18a (commit 21c1cdc): its view missed the lockup latches' clock slew, because the timer's
  check takes no clock-path limit here (``set_max_transition -clock_path`` left them, 73 ps at
  the slow corner, unreported at 52), and a repeater on the tree net ``clknet_4_2__leaf_clk``
  clocked 11 leaf groups one buffer later (hold from -37.9 to -81.4 ps before 355 hold buffers).
  Pass 1 routed (attempt 2, 0 violations) and read setup -19.38 ps at 2 endpoints, hold
  +6.31 ps, no data slew pin over, port registers within 36.9 ps. Stopped in pass 2's route.
- r18b (commit dca8f5c: sink slews read directly, a copy of a tree net's driver instead of a
  repeater): pass 1 routed to -21.68 ps, hold +3.70 ps; its port move had hung
  ``u_bank_ram_5.collar_expect`` on the net above its leaf, which read 170 ps of clock slew once
  routed. Pass 2 stopped on DPL-0036 (a BUFx12 copy and a hold buffer found no gap).
- r18 (commit feb9a86): the setup margin of 25 ps (the pre-route to routed loss of pass 1 in
  r18a and r18b: +5.54 ps to -19.38 and -21.68 ps), hold repair that keeps it, port moves only
  to leaf nets under the slew limit or to a copy of the buffer above, and legalisation that frees
  a wider window of fillers when a cell finds no gap.

.. list-table:: Passes of r18 (the round's view, ps; "read" is the view of the pass's input)
   :header-rows: 1

   * - Pass
     - Read
     - Edits
     - Before route
     - Route
   * - 1
     - setup -45.47 (TNS -1,096), hold -12.72; 78 data pins over 300 ps, 2 clock sinks over
       60 ps (lockup latches, 73.1 and 75.6), port registers up to 55.40 (1 over)
     - ``collar_expect`` given a copy of ``clkbuf_5_16__f_clk_regs`` (-28.2 ps at its output);
       2 copies for the lockup latches; ``clkbuf_4_2__f_clk`` moved to its 11 leaves; 35
       repeaters; 125 Vt swaps; 283 hold buffers. 19,635 fillers taken out around 322 cells; 640
       nets (11 clock) to route again
     - setup +25.13, hold -2.58 (hold repair kept the setup margin)
     - router check 881 markers before; attempt 1 stopped on DRT-1231 in iteration 0 at
       ``u_core.u_table.g_entry[1].held[17]/D`` (as on r17's earlier round); attempt 2, its 5
       nets released: 4,933, 271, 147, 0 violations, 11 min 43 s, peak 36.9 GB
   * - 2
     - setup -12.19 (TNS -18.1), hold -68.37; no data or clock slew pin over, port registers up
       to 52.55
     - 4 port registers (at +50.6 to +52.5) moved to leaf nets at +11.6 to +11.8; 1 repeater; 32
       Vt swaps; 103 hold buffers; 1 resized cell. The first legalisation stopped on DPL-0036 and
       the second, with 12,200 fillers taken out within 20 um, placed every cell; 203 nets (6
       clock) to route again
     - setup +25.01, hold +10.03
     - 918 markers before; attempt 1: 1,236, 66, 35, 6, 6, 0 violations, 11 min 42 s, peak
       36.7 GB
   * - 3
     - setup +16.53, hold +8.48; no data or clock slew pin over, port registers within 46.41
     - none: the view passes, and the round stops
     -
     -

Pass 2's hold repair closed the hold reading of its input (-68.37 ps, against -2.58 ps before pass
1's route), and the routed result holds +8.48 ps. Its cause, pass 1's move of a tree buffer, was
read later on a rebuilt input (record of run r18c, Pass 2's hold reading in r18).

Sign-off
--------

``make signoff`` ran from a clean checkout of feb9a86 with r17's build folder (its stage signatures
equal main's, so only the ECO passes and what follows them ran), and again from a clean checkout of
b175900, which renews the pending rows, the hand-off Liberty views and runs/signoff.csv from the
first run and changes nothing that the flow reads. The first run's verdict was SIGNOFF FAIL with
only these failures: the pending rows for slack, clocks and electrical under which nothing failed
any more, and the two hand-off Liberty views (``rebuilt``). Every item of slack, clocks,
electrical, DRC, LVS, IR, routing, equiv, rtl, gatesim, bench, coverage and mutants passed:

- setup +16.5 ps (func and capture SS, ``u_core.cd_valid`` to ``u_bank_ram_5.u_mem/wd_in[59]``),
  mbist +20.9 ps; hold +8.5 ps FF (``cd_payload[34]`` to ``cd_payload[59]/SI``), +12.9 ps SS;
- clock slew 35.7 ps at TT (``u_bank_ram_1.collar_addr[7]``), 0 of 13,036 pins over;
- port skew 46.1 ps SS in func (``u_bank_ram_6.collar_expect``), 46.4 ps in capture, 0 of 595
  and 665 port registers over;
- data slew 0.269 ns SS, 0.261 ns TT, 0.271 ns FF, no pin over 0.3 ns;
- DRC and LVS clean, IR drop 1.40% VDD and 1.43% VSS, 52.1 mW at SS, 738,032 um of wire.

Of the own checks, ``check-final`` failed on utilization alone: 56.3% of the core (cells
11,939 um2, macros 15,449 um2; band 54 +/- 2). r17's base database reads 56.0% in the same check
(11,816 um2), so the band was already left by r17's synthesis, and the passes added about 120 um2.
It stands in signoff/pending; nothing in the passes recovers area.

The round's view of the final database, by mode and corner (``make -C flow mode-view``), against
the first sign-off run (ps; every count of failing endpoints is 0 on both sides):

.. list-table:: r18's final database: the round's view against sign-off
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF, view
     - Setup, sign-off
     - Hold SS / TT / FF, view
     - Hold, sign-off
   * - func
     - 16.53 / 167.72 / 225.90
     - 16.53 / 167.72 / 225.90
     - 12.93 / 10.69 / 8.48
     - 12.93 / 10.69 / 8.48
   * - shift
     - 1174.90 / 1225.44 / 1258.60
     - 1174.90 / 1225.44 / 1258.59
     - 12.93 / 10.69 / 8.48
     - 12.93 / 10.69 / 8.48
   * - capture
     - 16.53 / 167.90 / 226.44
     - 16.53 / 167.90 / 226.44
     - 12.93 / 10.69 / 8.48
     - 12.93 / 10.69 / 8.48
   * - mbist
     - 20.92 / 167.72 / 225.90
     - 20.92 / 167.72 / 225.90
     - 12.93 / 10.69 / 8.48
     - 12.93 / 10.69 / 8.48

The pass's own view of the same database (pass 3's reading: both corners in one session, the flow
SDC with the SRAM fix) gave setup +16.53 ps and hold +8.48 ps, sign-off's worst figures.

What is left
------------

- Utilization (check-final), above: a base matter (fewer cells from synthesis, or an area
  recovery step in the passes), not attempted.
- The flow SDC's SRAM clock pins: fixed in the round's view only; the SDC line waits for the next
  base run, which it would rebuild from synthesis.
- The DRT-1231 at ``u_core.u_table.g_entry[1].held[17]/D`` comes back in every first route
  attempt of pass 1 (r17's earlier round, r18a, r18b, r18) and costs about ten minutes; the second
  attempt, with its five nets released, routes.
