export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CCC_FLOW)/place.tcl
export CCC_SCAN_CHAINS       = 16
export CCC_SCAN_DEF          = $(RESULTS_DIR)/ccc_scan.def
export CCC_SCAN_EN_SINKS     = 16
export CCC_SCAN_EN_SPAN      = 24
export CCC_SCAN_EN_BUFFER    = BUFx4_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(CCC_FLOW)/connect.tcl

# Slew and load are repaired with margin, here and at global route. The
# routed r09 read up to 0.381 ns of slew against the SDC's 0.3 at 224 pins,
# on nets of 40 to 120 um that the placement estimate had passed.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
