# ECO PASS, EDITS
# One pass of the round on a routed database: pass 1 reads the base run's
# final database, each later pass the last pass's routed and extracted one.
# The edits are timed on that database's own extraction and written with
# the wires of every touched net taken out (6_eco_edit.odb). The route runs
# in a process of its own (eco_route.tcl), so that each retry starts from
# this saved database. A pass whose view already passes, or that finds
# nothing to move, leaves eco_done and no edit database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(CCC_ECO_SDC)
set block [ord::get_db_block]
set out $::env(CCC_ECO_RESULTS)
set pass $::env(CCC_ECO_PASS)
file delete $out/eco_done
puts "eco: pass $pass reads $::env(RESULTS_DIR)/6_final.odb"

# TIMING VIEW
# The database's own extraction at both corners (the final stage's, made
# with the rules and via resistances that sign-off's extraction uses: the
# two files of r17's ECO round differed only in their date line), the flow
# SDC with the port budgets measured again on the extracted tree, and the
# SRAM clock pins' setup uncertainty put back (see flow/eco_view.tcl).
source $::env(CCC_FLOW)/eco_view.tcl
ccc_eco_view $::env(RESULTS_DIR)/6_final.spef

proc ccc_eco_slack {label} {
  puts [format "eco: %-28s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
ccc_eco_slack "read"
set findings [ccc_eco_findings]
puts "eco: view of pass $pass input: $findings"
if {[dict get $findings passes]} {
  close [open $out/eco_done w]
  puts "eco: the view passes; no edits in pass $pass"
  exit 0
}

source $::env(CCC_FLOW)/edit_lib.tcl
ccc_edit_snapshot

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
    if {[ccc_edit_is_new $name] && ![dict exists $::ccc_new_by_step $name]} {
      dict set ::ccc_new_by_step $name $step
    }
  }
}

# CLOCK MOVES
# Port registers whose clock arrival stands off the mean by more than the
# port-skew limit less CCC_ECO_PORT_MARGIN are moved to a nearby leaf net
# nearer the mean, and clock pins whose slew is over CCC_ECO_CLOCK_SLEW get
# a buffer of their own (flow/eco_view.tcl). Both come first, since they
# move clock arrivals that the timing repair then sees.
global_route -start_incremental
set port_moves [ccc_eco_port_moves]
set clock_buffers [ccc_eco_slew_buffers clock]
ccc_tag_new_cells "clock slew buffer"
ccc_eco_slack "after clock moves"

# SLEW
# repair_design stops with RSZ-0074 once the incremental global route is
# open (r16), so a net with a pin over the limit less CCC_ECO_SLEW_MARGIN
# at either corner gets a repeater between its driver and those pins.
set data_buffers [ccc_eco_slew_buffers data]
ccc_tag_new_cells "slew repeater"
ccc_eco_slack "after slew repeaters"

# VT SWAPS, SETUP AND HOLD
# Vt swaps first: they leave placement and wires alone. Setup repair then
# works with CCC_ECO_SETUP_MARGIN, the loss measured from a pass's view
# before its route to the routed database (r18a and r18b, pass 1: +5.54 ps
# before, -19.38 and -21.68 ps after, on paths through the pass's new
# nets, whose wires are estimated until the route). Hold repair comes
# last, with the flow's margin, and keeps that setup margin on the paths
# that it buffers. From pass 2 on, the view is the routed database's, so
# hold is repaired only where it misses: r18b's pass 2 put 71 buffers on
# endpoints at +3.7 ps to reach the margin again.
set setup_margin $::env(CCC_ECO_SETUP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
ccc_tag_new_cells "new cell from the Vt swap pass"
ccc_eco_slack "after Vt swaps"
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $setup_margin
  ccc_tag_new_cells "new cell from setup repair"
  ccc_eco_slack "after setup repair"
}
if {$pass == 1 || [sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -max_buffer_percent 10
  ccc_tag_new_cells "hold buffer"
  ccc_eco_slack "after hold repair"
}
puts "eco: pass $pass: $port_moves port registers moved, $clock_buffers clock slew buffers, $data_buffers slew repeaters"

# MOVES BY KIND
# A cell that kept its place and changed to a master of the same layout is
# a swap in place. Every other changed or new cell is legalised below.
set swaps {}
set moved {}
set kinds {}
foreach change [ccc_edit_changes] {
  lassign $change inst old_master location
  if {$old_master eq ""} {
    lappend moved $inst
    dict incr kinds [dict get $::ccc_new_by_step [$inst getName]]
    continue
  }
  set master [[$inst getMaster] getName]
  if {$location eq [$inst getLocation] && [ccc_same_layout $old_master $master]} {
    lappend swaps $inst
    dict incr kinds "swap in place (same layout)"
    continue
  }
  lappend moved $inst
  dict incr kinds [expr {$old_master ne $master ? "resized to another layout" : "moved"}]
}
dict set kinds "removed" [ccc_edit_removed]
dict for {kind count} $kinds {
  puts [format "eco: move %-30s %6d" $kind $count]
}
if {![llength $moved] && ![llength $swaps]} {
  close [open $out/eco_done w]
  puts "eco: pass $pass found nothing to move"
  exit 0
}

if {[llength $moved]} {
  ccc_edit_legalise eco $moved
}

# A swap in place keeps its wires, so a pass of swaps alone leaves no net to
# route (eco_route.tcl then writes its database without a route)
ccc_edit_save $out [ccc_edit_release eco $moved]
