# AREA RECOVERY SETTINGS (read by the flow Makefile's area rule)
# ECO passes that may follow the area pass while its view misses
AREA_TIMING_PASSES := 2
# Hold margin that those ECO passes repair to in their view before the
# route (ps), the flow's 10 ps (route.mk). r21's ECO pass 1 repaired to it,
# and its route then took 7.95 ps (+10.00 to +2.05 ps at FF), at endpoints
# whose capture clock came 8 to 9 ps later once the route had drawn the
# tree's nets again (runs/r21.rst). A margin of 18 ps, the flow's plus that
# loss, found 5,258 endpoints under it in r21's area pass 2 and put in
# 5,182 hold buffers (about 380 um2, which would take utilization over the
# band), against 36 buffers at 10 ps; the passes keep 10 ps.
AREA_HOLD_MARGIN := 10
# Slack that a hold buffer's removal and a smaller size must leave above
# the hold and setup margins before it is tried (ps)
AREA_ARGS := \
	CCC_AREA_GUARD=2

# AREA RECOVERY AT GLOBAL ROUTE (area_grt.tcl, read by the flow Makefile's
# global-route rule). The same edits on the global routes, before the
# detailed route, with margins raised by what r21 lost from its global
# route to its routed base (runs/r21.rst): setup -10.57 to -34.20 ps
# (23.6 ps) on route.mk's 20 ps, hold +5.44 to -2.62 ps (8.1 ps) on its
# 10 ps. Data slew keeps 40 ps under the 300 ps limit, since the global
# routes' slew is an estimate too.
AREA_GRT_ARGS := \
	CCC_AREA_GRT_SETUP_MARGIN=44 \
	CCC_AREA_GRT_HOLD_MARGIN=18 \
	CCC_AREA_GRT_SLEW_MARGIN=40
