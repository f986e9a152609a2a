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
