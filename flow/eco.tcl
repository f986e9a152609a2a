# ECO ROUND, EDITS
# The routed database is repaired on extracted parasitics and written with
# the wires of every touched net taken out (6_eco_edit.odb). The route runs
# in a process of its own (eco_route.tcl), so that each retry starts from
# this saved database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set out $::env(CCC_ECO_RESULTS)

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
  puts "eco: parasitics from $spef_dir"
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  puts "eco: parasitics from 6_final.spef"
}
# The port budgets are measured again on the extracted tree, as sign-off
# measures them; the database's SDC holds those of the tree stage.
set ::clock_tree_built 1
read_sdc $::env(CCC_FLOW_SDC)

proc ccc_eco_slack {label} {
  puts [format "eco: %-28s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
ccc_eco_slack "read"

# Every cell's place and master, and every net's pins, are noted first, so
# that only what the round touched is legalised and rerouted afterwards.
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

# Two masters share a layout when outline and every pin's shapes agree, as
# ASAP7's L, R and SL cells of one function and drive do. A swap between
# them leaves every wire where it was.
proc ccc_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}
proc ccc_same_layout {name_a name_b} {
  set db [ord::get_db]
  set a [$db findMaster $name_a]
  set b [$db findMaster $name_b]
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  return [expr {[ccc_pin_shapes $a] eq [ccc_pin_shapes $b]}]
}

# Each new cell is tagged with the step that made it.
set ::ccc_new_by_step {}
proc ccc_tag_new_cells {step} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] && ![dict exists $::ccc_new_by_step $name]} {
      dict set ::ccc_new_by_step $name $step
    }
  }
}

# MOVES IN PLACE
# Vt swaps first: they leave placement and wires alone. The same pass may
# size a cell or swap the pins of one; those are legalised and rerouted
# below like every other changed cell.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap
ccc_tag_new_cells "new cell from the Vt swap pass"
ccc_eco_slack "after Vt swaps"

# SLEW AND LOAD
# Not repaired here: on r16's routed database repair_design stopped with
# RSZ-0074 (the stored global route of net10203 reached one of its four
# pins) once the round had begun its incremental global route, so the
# flow repairs slew and load before the route (clock.tcl, global route).

# CLOCK DELAY CELLS, REPAIR AND HOLD BUFFERS
# The clock gates and registers that still miss setup are clocked later
# where what they launch has room (skew.tcl); the repair then works on the
# rest, and hold is repaired last with the flow's margin.
source $::env(CCC_FLOW)/skew.tcl
set ::ccc_skew_count 0
set ::ccc_skew_estimate 0
set skew_cells 0
if {[sta::worst_slack_cmd max] < 0} {
  set skew_cells [ccc_useful_skew $::env(CCC_SKEW_CELL) 10.0 4]
  ccc_skew_report
}
ccc_tag_new_cells "clock delay cell"
puts "eco: $skew_cells clock delay cells"
ccc_eco_slack "after clock delay cells"
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0
  ccc_tag_new_cells "new cell from setup repair"
  ccc_eco_slack "after setup repair"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
ccc_tag_new_cells "hold buffer"
ccc_eco_slack "after hold repair"

# MOVES BY KIND
# A cell that kept its place and changed to a master of the same layout is
# a swap in place. Every other changed or new cell is legalised below.
set swaps {}
set moved {}
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location old_master
    if {$old_master eq $master && $location eq [$inst getLocation]} continue
    if {$location eq [$inst getLocation] && [ccc_same_layout $old_master $master]} {
      lappend swaps $inst
      dict incr kinds "swap in place (same layout)"
      continue
    }
    lappend moved $inst
    dict incr kinds [expr {$old_master ne $master ? "resized to another layout" : "moved"}]
  } else {
    lappend moved $inst
    dict incr kinds [dict get $::ccc_new_by_step $name]
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict set kinds "removed" $removed
dict for {kind count} $kinds {
  puts [format "eco: move %-30s %6d" $kind $count]
}

# LEGALISATION IN THE FILLERS' GAPS
# Every cell that the round did not move is locked, so the new and resized
# cells can only take sites that fillers held. The fillers within 8 um
# across and 0.6 um up or down of such a cell are taken out first; once the
# cells are placed, any filler still under one goes too, and the gaps that
# are left are filled again.
proc ccc_fillers_near {inst dx dy} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $dx}]
  set x1 [expr {[$box xMax] + $dx}]
  set y0 [expr {[$box yMin] - $dy}]
  set y1 [expr {[$box yMax] + $dy}]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    if {![[$other getMaster] isFiller]} continue
    set b [$other getBBox]
    if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
      lappend found $other
    }
  }
  return $found
}
proc ccc_remove_fillers_near {insts dx dy} {
  set count 0
  set seen {}
  foreach inst $insts {
    foreach filler [ccc_fillers_near $inst $dx $dy] {
      set name [$filler getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      odb::dbInst_destroy $filler
      incr count
    }
  }
  return $count
}
set dbu [$block getDbUnitsPerMicron]
puts "eco: [ccc_remove_fillers_near $moved [expr {8 * $dbu}] [expr {round(0.6 * $dbu)}]] fillers taken out around [llength $moved] cells"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco: [ccc_remove_fillers_near $moved 0 0] fillers under placed cells taken out"
filler_placement $::env(FILL_CELLS)
check_placement
ccc_global_connect

# NETS TO ROUTE AGAIN
# The wires of every net whose pins changed, or whose cells moved or were
# resized to another layout, are destroyed. A swap in place keeps its wires.
set touched {}
foreach inst $moved {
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
set clock_nets 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again, $clock_nets of them clock nets"
global_route -end_incremental

set file [open $out/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_db $out/6_eco_edit.odb
write_sdc -no_timestamp $out/6_eco_edit.sdc
