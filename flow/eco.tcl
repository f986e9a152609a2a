# ECO ROUND
# Procedures for an ECO on a routed database: the parasitics that sign-off
# extracted are read for each corner, the edits or repair follow, and only
# the changed nets are routed again.
proc ccc_eco_begin {spef_dir} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
  }
  remove_fillers
  global_route -start_incremental
  set ::ccc_eco_start {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::ccc_eco_start [$inst getName] [$inst getLocation]
  }
}

proc ccc_eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

proc ccc_eco_end {} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::ccc_eco_start $name] && [dict get $::ccc_eco_start $name] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route
  ccc_global_connect
}
