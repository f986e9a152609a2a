r04: outline recomputed for the 8-entry netlist
===============================================

The r03d netlist (commit 98610d4) filled only 51.7% of the outline that r01's 16-entry netlist had
sized, and the floorplan check failed on it. ``make -C flow outline`` recomputed the core from this
synthesis::

    cells 9209 um2, scan growth 891 um2, taps and repair 7%, placed 10807 um2, macros 15449 um2
    core 48622 um2 at 54%: CCC_CORE_WIDTH = 254.664, CCC_CORE_HEIGHT = 191.16

and ``make -C flow ci-flow report-place image`` ran from synthesis through placement on it (19.6
minutes on 8 threads).

.. image:: images/r04_place.png
   :width: 600

============================ ===============================================
Item                         Value
============================ ===============================================
core                         254.66 x 191.16 um, aspect 1.332
utilization                  53.3% (cells 10,489 um2, macros 15,449 um2)
placed cells                 70,478 and 6,190 taps
SLVT share                   6.4% of cells
scan                         16 chains of 763 and 764 flops
bank channels                20.9, 20.9, 20.9, 20.9 and 20.6 um
setup WNS / TNS (slow)       -152.3 ps / -19.1 ns, 641 endpoints
hold WNS (fast, ideal)       -5.8 ps
CI checks, floorplan check   all pass
============================ ===============================================

The worst groups are those of r03d, 12 ps worse on the smaller core::

    -152.3 ps      8 endpoints  u_core.u_pending.free_slot_q[*]
    -146.7 ps      8 endpoints  u_core.u_table.g_entry[*].u_list_cg.u_icg
    -142.8 ps      1 endpoints  u_core.u_pending.slot_free_q
    -140.2 ps      8 endpoints  u_core.u_table.g_entry[*].valid
    -133.6 ps      8 endpoints  u_core.u_table.lookup_hits_q[*]

The picture shows the logic gathered north of the bank row and around the tag pairs, with the
north-east corner and the east end of the north band nearly empty. The fix for the remaining slack
is the RTL change named in r03, not placement.
