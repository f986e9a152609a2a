# Port budgets follow the tree, so the SDC is read again after it and timing
# is repaired there (clock.tcl) rather than inside the stock CTS step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CCC_FLOW)/clock.tcl
export POST_CTS_TCL           = $(CCC_FLOW)/clock_post.tcl
export CCC_SRAM_CLOCK_OFFSET  = 40
