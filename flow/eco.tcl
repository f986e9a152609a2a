source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction is read for each corner where it exists, so the
# repair sees the slack that sign-off reported. Without it the final stage's
# extraction is read, made with the same rules. The extraction command alone
# leaves the timer without parasitics, which read +65 ps on r09.
set spef_dir [expr {[info exists ::env(CCC_ECO_SPEF)] ? $::env(CCC_ECO_SPEF) : ""}]
if {$spef_dir ne "" && [file exists [file join $spef_dir SS.spef]]} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner [file join $spef_dir $name.spef]
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# EDITS
# Every cell's place and master, and every net's pins, are noted first, so
# that only what the repair touched is rerouted afterwards.
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc ccc_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [ccc_net_pins $net]
}

# The clock gates and registers that miss setup are clocked later where
# what they launch has room (skew.tcl); repair then works on the rest.
source $::env(CCC_FLOW)/skew.tcl
set ::ccc_skew_count 0
set ::ccc_skew_estimate 0
set skew_cells [ccc_useful_skew $::env(CCC_SKEW_CELL) 10.0 4]
puts "eco: $skew_cells clock delay cells"
ccc_skew_report
report_worst_slack -max
report_tns

repair_design_helper
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells that kept their place and master are locked while the new and
# resized ones are legalised.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# REROUTE
# The wires of every net whose pins changed, or whose cells moved or were
# resized, are destroyed, and only those nets are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [ccc_net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# The router can stop in pin access (DRT-1231) at a pin of a cell that the
# round did not touch, whose new neighbours block its old access points
# (r09). The wires of every net on that cell are then destroyed too, and
# the route is run again.
proc ccc_pin_access_nets {log_file} {
  set block [ord::get_db_block]
  set file [open $log_file]
  set text [read $file]
  close $file
  set nets {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name in the block"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

for {set attempt 1} {1} {incr attempt} {
  set route_log $::env(LOG_DIR)/eco_route_$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} break
  set blocked [ccc_pin_access_nets $route_log]
  if {![string match *DRT-1231* $message] || ![dict size $blocked] || $attempt >= 4} {
    error "eco: detailed route stopped: $message"
  }
  puts "eco: attempt $attempt stopped with DRT-1231, [dict size $blocked] nets on the blocked cells to route again"
  dict for {name net} $blocked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
ccc_global_connect

write_db $::env(CCC_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(CCC_ECO_RESULTS)/6_1_fill.sdc
