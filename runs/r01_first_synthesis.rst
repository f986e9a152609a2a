r01: first synthesis and the size of the miss table
===================================================

The first synthesis of the whole block at full size, with all 13 macros, ran the project flow
(``make -C flow synth``: Yosys with ``-noabc``, no adder map, LVT, RVT and SLVT) on the RTL as it
stood before its first commit, with ``MISS_ENTRIES`` at the planned 16.

Figures from ``synth_stat.txt``::

    73695 2.49E+04 cells
    13041  3.8E+03   DFFHQNx1_ASAP7_75t_L
      164   62.169   DFFASRHQNx1_ASAP7_75t_L
    Chip area for module '\ccc': 24938.667980

A synthesis of an earlier working copy gave 74,734 cells. Standard cells take about 9,500 um2 of
the 24,939 um2, the 13 macros 15,449 um2.

Diagnosis
---------

The count is 1.5 times the planned 49,000. Yosys mapped to generic ASAP7 cells gave about 55,600
cells for the core alone at 16 entries and 50,900 at 8, so every value of ``MISS_ENTRIES`` from 8
to 32 lies above the plan. The largest parts are the eight four-entry bank write buffers (about
13,400 cells with their forwarding muxes), the miss table (about 13,800 at 16 entries), the
pending lists (6,100), the merger (4,700) and the memory-test collars and compares (about 4,000).
These follow from the plan's structures, not from padding, so the plan's estimate was low.

Decision
--------

``MISS_ENTRIES`` is set to 8, the value whose count comes nearest 49,000. The 8-entry count is
recorded in r03. With 8 entries the block fetches 4 million flows per second at a 2 us round trip.

Not checked here: timing (see r02).
