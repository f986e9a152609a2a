# Outline from the specification's floorplan section: 54% of the core holds
# standard cells and macros, 4:3, with a 2.16 um margin that keeps the core
# origin on both the row grid and the M4 track grid of the macro pins.
export CCC_CORE_WIDTH  = 254.664
export CCC_CORE_HEIGHT = 191.16
export CCC_MARGIN      = 2.16
export DIE_AREA  = 0 0 $(shell echo "$(CCC_CORE_WIDTH) + 2 * $(CCC_MARGIN)" | bc) $(shell echo "$(CCC_CORE_HEIGHT) + 2 * $(CCC_MARGIN)" | bc)
export CORE_AREA = $(CCC_MARGIN) $(CCC_MARGIN) $(shell echo "$(CCC_CORE_WIDTH) + $(CCC_MARGIN)" | bc) $(shell echo "$(CCC_CORE_HEIGHT) + $(CCC_MARGIN)" | bc)

# MACROS AND PINS
export CCC_MACRO_HALO     = 2.0
export MACRO_ROWS_HALO_X  = $(CCC_MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(CCC_MACRO_HALO)
export CCC_NORTH_BAND     = 32.0
export POST_FLOORPLAN_TCL = $(CCC_FLOW)/floorplan.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# POWER GRID
export PDN_TCL        = $(CCC_FLOW)/pdn.tcl
export CCC_BUMP_PITCH = 50.0

# SCAN FLOPS
# Flops whose names match stay plain: the TAP, the reset synchronizers and
# both stages of every level synchronizer.
export CCC_SCAN_EXCLUDE = u_tap.* *_rst_sync.* *_sync.first_stage* *_sync.second_stage*
