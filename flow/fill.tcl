# FILL
filler_placement $::env(FILL_CELLS)
check_placement
ccc_global_connect
