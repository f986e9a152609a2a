# AREA RECOVERY AT GLOBAL ROUTE
# Reads the global-route stage's database (5_1_grt_stock.odb, the
# platform's stage with route.tcl), takes standard-cell area back with the
# area pass's edits (area_recover.tcl) on the global routes' parasitics,
# routes the touched nets again in the global router and writes the
# stage's result, 5_1_grt.odb, which the detailed route reads. Doing this
# before the detailed route spares the area pass's own route on the routed
# database, which took 1 h 51 min in r21 and met DRT-1231 on a kept net in
# r21 and in release 1.1 (runs/r21.rst).
#
# The margins are those of the area pass, raised by what r21 lost from its
# global route to its routed base (route.mk's margins, area.mk): setup
# and hold are read on the global routes, and the detailed route then
# moves both. The SDC file of the stage is kept as the stage wrote it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_stock.odb 5_1_grt_stock.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "area: reads $::env(RESULTS_DIR)/5_1_grt_stock.odb"

# TIMING VIEW
# The flow SDC as the ECO view reads it (port budgets on the built tree,
# the SRAM clock pins' setup uncertainty put back), on the global routes'
# parasitics at both corners. ccc_eco_view (flow/eco_view.tcl) reads an
# extraction first, so its SDC lines are repeated here: eco_view.tcl is an
# input of the tree stage, which a change to it would build again.
source $::env(CCC_FLOW)/eco_view.tcl
set ::clock_tree_built 1
read_sdc $::env(CCC_FLOW_SDC)
set period [get_property [get_clocks clk] period]
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
set_clock_uncertainty -setup [expr {0.03 * $period}] $sram_clocks
puts "area: setup uncertainty [expr {0.03 * $period}] ps put back on [llength $sram_clocks] SRAM clock pins"
set_propagated_clock [all_clocks]
if {[llength $::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The global routes are loaded into the router and timed, as the stage
# timed them before it wrote the database.
global_route -start_incremental
estimate_parasitics -global_routing

source $::env(CCC_FLOW)/area_recover.tcl
ccc_area_slack "read"
puts "area: view of the input: [ccc_eco_findings]"

source $::env(CCC_FLOW)/edit_lib.tcl
ccc_edit_snapshot

# MARGINS (ps, area.mk)
set setup_margin $::env(CCC_AREA_GRT_SETUP_MARGIN)
set hold_margin $::env(CCC_AREA_GRT_HOLD_MARGIN)
set slew_limit [expr {300 - $::env(CCC_AREA_GRT_SLEW_MARGIN)}]
set guard $::env(CCC_AREA_GUARD)
puts "area: margins setup $setup_margin ps, hold $hold_margin ps, slew limit $slew_limit ps, guard $guard ps"

set area_prefix grt_area
ccc_area_recover
puts "area: view after the edits: [ccc_eco_findings]"

# PLACEMENT
# A smaller cell keeps its origin and a buffer put back by an undone
# removal takes its old place, so every cell should stand legally; the
# stage's detailed placement runs only if the check finds otherwise.
set kinds {}
foreach change [ccc_edit_changes] {
  lassign $change inst old_master location
  if {$old_master eq ""} {
    dict incr kinds "hold buffer put back"
  } else {
    dict incr kinds [expr {$old_master ne [[$inst getMaster] getName] ? "smaller size" : "moved"}]
  }
}
dict set kinds "removed" [ccc_edit_removed]
dict for {kind count} $kinds {
  puts [format "area: edit %-24s %6d" $kind $count]
}
if {[catch {check_placement} message]} {
  puts "area: check_placement: $message; detailed placement follows"
  detailed_placement
  check_placement
}

# The touched nets are routed again by the global router, and the stage's
# figures are read on the new routes.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_area.rpt
estimate_parasitics -global_routing
ccc_area_slack "after the global route"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt_stock.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
