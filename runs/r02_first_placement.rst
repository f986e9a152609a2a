r02: first placement, 376 ps short in the TC stage
==================================================

The r01 netlist (``MISS_ENTRIES`` 16) was floorplanned, scan-swapped, placed with 16 stitched
chains and legalized by ``make -C flow ci-flow``, then timed by ``make -C flow report-place`` in
func at the slow corner with ideal clocks and estimated wires.

.. image:: images/r02_place.png
   :width: 600

Figures
-------

============================ ===============================================
Item                         Value
============================ ===============================================
core                         258.71 x 194.13 um, aspect 1.333
utilization                  53.4% (cells 11,379 um2, macros 15,449 um2)
placed cells                 83,187, of them 6,267 taps
SLVT share                   6.9% of cells
scan                         16 chains of 814 and 815 flops, 8 lockup latches
setup WNS / TNS (slow)       -376.3 ps / -684.7 ns, 3,142 endpoints
hold WNS                     -0.7 ps
floorplan check              all items pass
============================ ===============================================

The worst register groups, from the report::

    -373.2 ps    416 endpoints  u_core.u_replay.g_entry[*].set_word[*]
    -340.2 ps      3 endpoints  u_core.u_replay.entry_carried[*]
    -334.0 ps      3 endpoints  u_core.u_replay.entry_starved[*]
    -318.2 ps    196 endpoints  u_core.u_replay.g_entry[*].event_word[*]
    -312.8 ps      3 endpoints  u_core.merged_owed[*]
    -287.4 ps    768 endpoints  u_core.u_table.g_entry[*].held[*]
    -284.1 ps      9 endpoints  u_core.u_pending.free_count_q[*]

Diagnosis
---------

The worst path starts at an op register of TC (``u_core.tc_payload``) and runs through the
flow compare against the replay queue, a decision buffered to about a hundred loads, the tag and
miss-entry compares, the replay decision, a second broadcast and the queue's write mux, about 30
levels and 1,383 ps against 1,007 ps required. Every TC outcome of the pipeline's decision table
is in that one cycle, and the queue, the miss table and the pending free count are written from
it. Placement is not the cause: the path's wires add little, and its three buffer chains are
fanout.

Fix that followed
-----------------

The TC decisions are split in the RTL: compares that depend only on registered ops are made one
stage earlier, and the replay queue and miss table are written a cycle later from registered
decisions, with forwarding where the next op must see the result (r03).

Not run: clock tree, routing and the sign-off timing, which wait for the RTL fix.
