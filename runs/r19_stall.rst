r19: the entering op's bank stall after the stall copies
=========================================================

r19 registers the stall one cycle early in 33 copies. Its next-stall cone held the bank stall of the
op entering CR, which needs that op's way from the tag lookup, so the copies' D pins ended the
longest path of the block. The placement of r19's branch (``make place``, then ``make
report-place``) read -178.8 ps and -10,404.3 ns over 33 copy endpoints, from ``tc_carried``
through the tag compare, ``lookup_way``, ``entering_way`` and ``moving_bank_stall``.

Cause and fix
-------------

- The bank stall of an op that enters CR is applied after the copies. The stall of each way and
  the op's ordinary read are registered as it moves (``way_stalls_q``, ``entered_read_q``), and
  ``cr_bank`` and ``cr_cancel`` pick and drop it in the next cycle. One flag goes to one gate at
  the root of each slice. ``entering_stall`` and its lift are gone.
- Placement run 1 then read -113.8 ps on the copies. The path ran from ``cr_bank`` through the
  late flag, ``advance``, a write buffer's read, drain and entry count into the copies
  (-56.2 ps from flops). The write buffers, the rate port and the request FIFO now give their
  next flags for an advancing and for a stalled pipeline, and the stall selects the next stall
  last.
- Run 2's worst copy path started at ``miss_ready``, whose input delay is 530 ps, and reached the
  copies through the FIFO's take, the count compare and the full flags (-86.1 ps). The request
  FIFO stall is now registered for both outcomes of the port register and picked after the
  copies by the registered outcome (``queue_port_free_q``), like the entering bank stall.

``make prove-stall`` proves every slice's enable equal to the stall table after each change, and
``make bench`` gives the same figures and cycle counts in all 12 runs as before.

Results
-------

All three runs used the flow's settings with ``NUM_CORES=3`` (r19's run used 8), to keep within four
threads on a shared machine. Slack is func, SS, ideal clocks, at placement.

=============================== ========== ========== ========== ==========
Figure                          r19        run 1      run 2      run 3
=============================== ========== ========== ========== ==========
WNS (ps)                        -178.8     -113.7     -102.4     -27.1
TNS (ns)                        -10,404.3  -10,154.6  -8,615.2   -1,216.1
Hold WNS (ps)                   +1.9       -3.0       -5.4       -7.6
``g_stall[*].stall_copy``       -178.8     -113.8     -86.1      -7.3
``up_terms``                    -33.4      -50.3      -102.4     -27.1
``result_context``              -24.2      -66.6      -86.9      -9.3
``cr_line_tag``                 -69.0      -47.4      -24.1      -25.6
``u_pending.bypass_word``       -49.4      -29.3      above -17.3 -7.0
Cells after synthesis           64,932     65,152     65,815     65,293
Cell area (um2)                 24,248.2   24,230.3   24,301.6   24,259.5
=============================== ========== ========== ========== ==========

r18c's placement, with the same report, read -31.7 ps and -1,167.2 ns. Run 3 has 83 violating
endpoints in 9 register groups, and its worst path runs from ``u_regs.byte_step[0]`` into
``up_terms``.

In run 2 the copies read +102.0 ps from flops, and every path through a copy's output met with at
least +182.8 ps. Its worst copy path came from ``miss_ready``::

    530.0  530.0 ^ input external delay
     54.9  584.9 ^ miss_ready (in)
     20.7  644.3 v _095779_/Y (NOR2x1_ASAP7_75t_R)
     53.7  698.0 ^ _114618_/Y (XNOR2x2_ASAP7_75t_R)
     ...
     49.7 1082.2 ^ place12204/Y (BUFx3_ASAP7_75t_L)
            -86.1   slack (VIOLATED)

This path was in r19 too, behind the lookup path.

What is still open
------------------

- Seven copies still read -7.3 ps in run 3. Their path was not read.
- ``up_terms`` and ``result_context`` moved by up to 70 ps between the runs. They are update-loop
  and pre-term paths from ``u_regs.byte_step`` and ``g_loop_select`` with no stall logic on them,
  and they move with ABC's mapping, as the record of the r19 select found for these groups.
- ``cr_line_tag`` (-25.6 ps) and ``bypass_word`` (-7.0 ps) are better than in r19 but worse than
  r18c's -3.0 and -1.8 ps. ``cr_line_tag`` runs from the tag set through the victim and flush tag
  selects and not through the stall.
- The runs used three threads, so their placements are not exactly comparable with r19's.
- Only placement was run. The clock tree, the route and sign-off were not run.
