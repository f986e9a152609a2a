r19: a CD select that maps alike in every input order
=====================================================

The CD register (``up_context``) takes its 128 bits from one of 42 sources: the fill context, the
result register, and per bank the bank read data or one of the four write buffer entries. Until
r19 the select was a chain of selects on ``cd_first``, ``cd_forward``, ``cd_bank`` and the buffers'
registered match, with a priority mux inside each write buffer. The record of run r18c traced
r17's growth of 1,769 cells after synthesis to this select: ABC received the same logic in
another order and mapped every bit larger.

r19 registers the choice one stage earlier as one take flag per source. Each write buffer
registers, beside its match, which entry the op entering CD takes (the highest match, as before)
and whether it takes the bank read data instead; the core registers the result register's flag,
and ``cd_first`` already is the fill context's. ``next_up_context`` is then one AND-OR of flops
and SRAM outputs. The function is unchanged cycle for cycle: every flag loads on ``advance`` with
the CD registers and the match that it replaces, and at most one flag is set because ``cr_bank`` is
one-hot. The block gains 40 flops (41 flags, ``cd_forward`` removed).

How it was measured
-------------------

Every figure comes from the project's own synthesis, ``make -C flow synth`` with the flow's
settings, run into a build folder per variant (``WORK`` and ``CCC_RTL`` set on the command line),
about 2 min 50 s and 0.9 GB each. The r16 and r17 runs before the change gave exactly the cell
counts of the original r16 and r17 runs. Three input orders were made by changing the RTL
elsewhere, never the select:

- r17: the RTL of 54931a3, which the main branch still has.
- r16: the same with ``ccc_regs`` of 7177f45 (the byte step back on the gated constants).
- split: r17 with one always block of ``ccc_ring_node`` split in two around ``access_data``. The
  same function, but the generated names shift. Renaming ``access_address`` alone changed no
  cell, so it is not a perturbation.

The select's size is the count of combinational cells in the fan-in of the 128 ``up_context``
D pins, stopping at flops and macros, that reach no other flop, macro input or output port. It
includes the enable mux of the ``advance`` hold. The same netlists were timed with OpenSTA at the
slow corner (the platform's WC Liberty and the two SRAM views, flow/ccc.sdc, ideal clocks, no
wires).

Results
-------

======================= ============ ============ ============ ============
Input order              Select        Select       Block        Block
                         before        after        before       after
======================= ============ ============ ============ ============
r17                      9,362         4,556        69,800       64,972
r16                      7,735         4,525        68,031       65,792
split                    8,296         4,436        69,367       64,970
======================= ============ ============ ============ ============

Before the change each bit had 53 to 66 cells of its own on average, depending on the order, and
after it 31 to 32 in every order. The three forms before differ by up to 1,627 cells (21%), the
three after by 120 (2.7%), which is one cell a bit or less. The mapped cells still differ after
the change (r16's order gives 1,368 OA22x2 and 543 OAI22x1, r17's 966 and 862), but the count
barely moves.
The r17 line of ``synth_stat.txt`` before and after::

    69800 2.45E+04 cells
    Chip area for module '\ccc': 24473.565980
    64972 2.42E+04 cells
    Chip area for module '\ccc': 24216.272720

Worst setup slack into ``up_context`` (ps):

============ ================================ ==================================
Input order   before                           after
============ ================================ ==================================
r17           +449.5 (from a buffer match)     +525.3 (from bank 1's read data)
r16           +535.6 (the stall, ``cr_bank``)  +520.4 (from bank 7's read data)
split         +439.6 (from a buffer match)     +523.9 (from bank 0's read data)
============ ================================ ==================================

Before the change the worst paths in the r17 and split orders started at a write buffer's match
and ran through 16 and 14 cells of the select chain, and in r16's order the worst path was the
stall (``cr_bank`` through ``bank_stall`` to the hold mux of ``advance``). After it the worst
paths start at an SRAM output (239.8 ps) and pass 7 cells.
The SRAM paths alone read +514.0 to +560.3 ps before and +520.4 to +525.3 ps after, a change of
-35 to +10 ps. ABC takes the SRAM outputs to be as early as flop outputs, so the read data can land
anywhere in the OR tree.

Checks on the changed RTL: ``make bench`` passed all 12 runs (BENCH PASS), and ``make xcheck``
passed (10,386 checks of control outputs, none unknown). A copy of the RTL with a planted fault
(the bank read-data flag set on a buffer hit too) failed 10 of the 12 testbench runs (workload and
races passed), so the testbench reaches the new flags. ``make lockstep`` on the synthesized
netlist of the r17 order passed 12 of 12 runs (755,830 cycles, 13,075 registers and 8 outputs
compared, no mismatch).

What is still open
------------------

- The block's total still moves with the input order after the change, by 822 cells between
  r16's and r17's order. Counted by the register group whose inputs alone use a cell, the largest
  moves are in the update arithmetic (``result_context`` 257 cells, ``up_terms`` 147), the pending
  list's bypass word (175) and the issue payload (144). These were not changed.
- Nothing after synthesis was run: no placement, tree or route, and no sign-off. The slacks above
  have no wires and ideal clocks. Each flag drives 128 AND inputs and the read data crosses the
  macro rows, so the select's timing is known only after placement.
- The equivalence to the former select rests on the argument above and on the testbench. No
  formal check compared the two RTL versions.
