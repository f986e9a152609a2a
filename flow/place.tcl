# SCAN CHAINS
# Chains are ordered from the global placement, before resizing and
# legalisation, so the repair that follows also buffers the new scan nets.
source $::env(CCC_FLOW)/scan.tcl
ccc_scan_stitch
ccc_scan_enable_tree
ccc_global_connect
estimate_parasitics -placement
