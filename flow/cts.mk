# Port budgets follow the tree, so the SDC is read again after it and timing
# is repaired there (clock_post.tcl) rather than inside the stock CTS step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CCC_FLOW)/clock.tcl
export POST_CTS_TCL           = $(CCC_FLOW)/clock_post.tcl

# One buffer size for the whole tree, so levels match across branches
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Leaf nets are kept small. In r06 a 14-flop leaf 42 um across ran partly
# on thin metal and reached 217.7 ps of slew at typical (limit 60).
export CTS_CLUSTER_SIZE       = 10
export CTS_CLUSTER_DIAMETER   = 24

# Largest flop group that one clock gate drives; larger gates are cloned
# and resized. The SLVT gate's enable setup is 34 ps at SS against the
# RVT gate's 57, and the merger window's enables bind (r09).
export CCC_GATE_SINKS         = 24
# and no group wider or taller than this (um), less than a bank macro pair
# with its channel, so no gate's middle falls inside the macros
export CCC_GATE_SPAN          = 30
export CCC_GATE_MASTER        = ICGx1_ASAP7_75t_SL

# SRAM clock pins run this far ahead of the mean flop arrival (ps, slow corner)
export CCC_SRAM_CLOCK_OFFSET  = 40
export CCC_SRAM_CLOCK_BUFFER  = BUFx4_ASAP7_75t_L

# The tck tree comes without leaf buffers: each leaf is split into groups
# of this many TAP flops behind a buffer of their own
export CCC_TCK_LEAF_SINKS     = 6
export CCC_TCK_LEAF_BUFFER    = BUFx4_ASAP7_75t_L

# Useful skew: a delay cell at a time on the clock pin of a failing gate or
# register, while what it launches keeps this slack (ps, placement estimate)
export CCC_SKEW_CELL          = BUFx2_ASAP7_75t_R
export CCC_SKEW_MARGIN        = 15

# Port registers further from the mean flop arrival than 5% of the period
# less this margin are clocked later (ps, placement estimate; r20's routed
# offsets came within 1 ps of the tree stage's)
export CCC_PORT_MARGIN        = 10

# Repair margins (ps) on the placement estimate, derived from r14's loss
# between the tree and sign-off's extraction (specification, Timing closure)
export CCC_TREE_SETUP_MARGIN  = 40
export CCC_TREE_HOLD_MARGIN   = 10

# Leaves wider or taller than this (um) get a copy of their buffer
export CCC_LEAF_SPAN          = 30

# The routing stages' settings follow the tree's
include $(CCC_FLOW)/route.mk
