# AREA RECOVERY ON THE ROUTED DATABASE
# Edits the ECO round's final database on its own extraction and writes
# them with every net's wires taken out (6_eco_edit.odb, see WHOLE ROUTE
# below), for the ECO round's route step. Hold buffers go where their endpoints keep the
# hold margin without them, and buffers and logic cells take the smallest
# size that keeps the setup margin on every path through them. Clock nets,
# clock gates, flops and latches are left alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(CCC_AREA_RESULTS)
puts "area: reads $::env(RESULTS_DIR)/6_final.odb"

source $::env(CCC_FLOW)/eco_view.tcl
ccc_eco_view $::env(RESULTS_DIR)/6_final.spef

source $::env(CCC_FLOW)/area_recover.tcl
ccc_area_slack "read"
puts "area: view of the input: [ccc_eco_findings]"

# The global router's callbacks need its routes in memory: a resize
# without them stopped the resizer with signal 11 in addDirtyNet (r18).
global_route -start_incremental

source $::env(CCC_FLOW)/edit_lib.tcl
ccc_edit_snapshot

# MARGINS
# Setup keeps the ECO round's routed-loss margin and hold the flow's, and
# data slew stays under the limit less the round's slew margin (ps).
set setup_margin $::env(CCC_ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set slew_limit [expr {300 - $::env(CCC_ECO_SLEW_MARGIN)}]
set guard $::env(CCC_AREA_GUARD)

set area_prefix area
ccc_area_recover
puts "area: view after the edits: [ccc_eco_findings]"

# MOVES BY KIND
# Removed cells leave a gap for the fillers, and smaller cells keep their
# place. A buffer put back by an undone removal is legalised in the
# fillers' gaps, as in the ECO round.
set moved {}
set added {}
set kinds {}
foreach change [ccc_edit_changes] {
  lassign $change inst old_master location
  lappend moved $inst
  if {$old_master eq ""} {
    lappend added $inst
    dict incr kinds "hold buffer put back"
    continue
  }
  dict incr kinds [expr {$old_master ne [[$inst getMaster] getName] ? "smaller size" : "moved"}]
}
set removed [ccc_edit_removed]
dict set kinds "removed" $removed
dict for {kind count} $kinds {
  puts [format "area: edit %-24s %6d" $kind $count]
}
if {![llength $moved] && !$removed} {
  error "area: nothing to recover"
}

ccc_edit_legalise area $added

# WHOLE ROUTE
# The pass's route draws every net again from its global route, as the
# base route does, and keeps no wire of the routed database. Routed on the
# kept wires, the pass stopped with DRT-1231 three times (r21's attempt 1
# and release 1.1's area pass twice), each time at a pin of a kept net whose
# shapes cross a boundary of the detailed router's work squares with the
# pin's access point on the other side (runs/r21.rst); the base route,
# which keeps no wire, never stopped so. r21's attempt 2 drew 7,267 nets
# again and took 1 h 51 min, its base route every net in 1 h 56 min.
set touched [ccc_edit_release area $moved]
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend nets [$net getName]
}
puts "area: [llength $touched] nets touched by the edits; the wires of all [llength $nets] nets but the supplies taken out"
ccc_edit_save $out [lsort $nets]
