# GLOBAL ROUTE
# Signals use M2 to M7 (floorplan.mk) and the clock M4 to M7 (platform).
# M8 and M9 hold only the grid's straps. Global routing stops on overflow,
# so detailed routing starts only from a clean global route.
export POST_GLOBAL_ROUTE_TCL = $(CCC_FLOW)/route.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Repair margins (ps) on the global-route estimate, derived from r14's loss
# between global route and sign-off's extraction (specification, Timing
# closure). The ECO round repairs hold with the same margin. Hold takes 10 ps
# here and the SRAM inputs 10 ps more through the flow SDC's uncertainty on
# their clock pins: with 20 ps everywhere, r16's repair took 55 minutes and
# 2,914 buffers, mostly on scan shift paths, and with 10 ps (r16h) 7 buffers.
export SETUP_SLACK_MARGIN    = 20
export HOLD_SLACK_MARGIN     = 10

# ANTENNAS
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
# Filler and decap cells go in before detailed routing, so the router sees
# them and no cell lands on a finished wire.
export PRE_DETAIL_ROUTE_TCL = $(CCC_FLOW)/fill.tcl
