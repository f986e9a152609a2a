# AREA RECOVERY SETTINGS (read by the flow Makefile's area rule)
# ECO passes that may follow the area pass while its view misses
AREA_TIMING_PASSES := 2
# Slack that a hold buffer's removal and a smaller size must leave above
# the hold and setup margins before it is tried (ps)
AREA_ARGS := \
	CCC_AREA_GUARD=2
