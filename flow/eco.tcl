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

global_route -start_incremental

# EDITS WITHOUT A ROUTE
# From pass 2 on the view is the last route's own extraction, which
# sign-off's timing matched to 0.03 ps on r21's ECO pass 1. A route there
# costs an hour and moves the clock arrivals that the view read: r21's area
# pass lost 10.56 ps of hold in its pass 2 route, whose view before the
# route read +10.00 ps (runs/r21.rst). Such a pass therefore first tries
# swaps in place, which keep every wire: Vt swaps for setup to
# CCC_ECO_SWAP_SETUP_MARGIN, and for hold a slower Vt on the cells of the
# failing paths (ccc_eco_hold_swaps) to CCC_ECO_SWAP_HOLD_MARGIN. If the
# view then passes, the pass is written with those swaps alone and no
# route; else the pass goes on with its full edits.
# One step slower: SLVT to LVT, LVT to RVT.
proc ccc_eco_slower {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master_name -> stem flavor]} {
    return ""
  }
  set slower $stem[dict get {SL L L R} $flavor]
  if {[[ord::get_db] findMaster $slower] eq "NULL" || ![ccc_same_layout $master_name $slower]} {
    return ""
  }
  return $slower
}
proc ccc_eco_worst_output {name kind} {
  set worst 1e6
  foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
    set value [get_property $pin slack_$kind]
    if {$value ne "INF" && $value ne "" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
proc ccc_eco_worst_slew {name} {
  set worst 0.0
  foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}
# Times in ps, as the timer's properties give them. Each endpoint under
# the hold target, worst first, takes slower cells on its worst hold path,
# from the endpoint back (the order in which the timer gives the path's
# pins), until it reaches the target. A cell is kept slower only where its
# outputs keep the setup floor (the setup swap margin, or the slack they
# had if less) and its outputs and loads the data slew limit less the
# round's slew margin. Flops, latches, clock gates and cells on clock
# nets are left alone: on a placed database of r22, a scan flop made
# slower (SDFHx1 from LVT to RVT) took the timer's worst setup slack from
# -30.3 to -428.8 ps while no path under -50 ps could be found, so flops
# are not swapped by this step. Returns the number of swaps kept.
proc ccc_eco_hold_swaps {target setup_margin} {
  set block [ord::get_db_block]
  set slew_limit [expr {300 - $::env(CCC_ECO_SLEW_MARGIN)}]
  set kept 0
  set tried {}
  for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} break
    # The paths are read out before any swap, since a swap updates the
    # timing and the path objects with it.
    set paths {}
    foreach path_end $ends {
      set endpoint [get_full_name [$path_end pin]]
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst_name [get_full_name [$pin instance]]
        if {[lsearch -exact $cells $inst_name] < 0} {
          lappend cells $inst_name
        }
      }
      lappend paths [list $endpoint $cells]
    }
    set changed 0
    foreach entry $paths {
      lassign $entry endpoint cells
      foreach name $cells {
        if {[get_property [get_pins $endpoint] slack_min] >= $target} break
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DLL|DHL|TAP|TIE|DECAP|FILL|fakeram)} $master]} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
          }
        }
        if {$on_clock} continue
        set slower [ccc_eco_slower $master]
        if {$slower eq ""} continue
        set floor [expr {min($setup_margin, [ccc_eco_worst_output $name max])}]
        set before [get_property [get_pins $endpoint] slack_min]
        replace_cell $name $slower
        if {[ccc_eco_worst_output $name max] < $floor || [ccc_eco_worst_slew $name] > $slew_limit \
            || [get_property [get_pins $endpoint] slack_min] <= $before} {
          replace_cell $name $master
          continue
        }
        incr kept
        set changed 1
      }
    }
    puts [format "eco: hold swaps, round %d: %d endpoints under %.1f ps, %d swaps kept so far, hold %.2f ps" \
      $round [llength $ends] $target $kept [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {!$changed} break
  }
  return $kept
}

set swaps_only 0
if {$pass > 1} {
  set swap_setup $::env(CCC_ECO_SWAP_SETUP_MARGIN)
  set swap_hold $::env(CCC_ECO_SWAP_HOLD_MARGIN)
  if {[sta::worst_slack_cmd max] < $swap_setup * 1e-12} {
    repair_timing -setup -setup_margin $swap_setup -sequence vt_swap
    ccc_eco_slack "after setup swaps"
  }
  if {[sta::worst_slack_cmd min] < $swap_hold * 1e-12} {
    set hold_swaps [ccc_eco_hold_swaps $swap_hold $swap_setup]
    ccc_eco_slack "after $hold_swaps hold swaps"
  }
  set findings [ccc_eco_findings]
  puts "eco: view after the swaps in place: $findings"
  set swaps_only [dict get $findings passes]
  foreach change [ccc_edit_changes] {
    lassign $change inst old_master location
    if {$old_master eq "" || $location ne [$inst getLocation] || ![ccc_same_layout $old_master [[$inst getMaster] getName]]} {
      set swaps_only 0
    }
  }
  if {$swaps_only} {
    puts "eco: pass $pass: the swaps in place pass the view; no other edit"
  }
}

# CLOCK MOVES
# Port registers whose clock arrival stands off the mean by more than the
# port-skew limit less CCC_ECO_PORT_MARGIN are moved to a nearby leaf net
# nearer the mean, and clock pins whose slew is over CCC_ECO_CLOCK_SLEW get
# a buffer of their own (flow/eco_view.tcl). Other pins of the clock
# network over the data slew limit less CCC_ECO_SLEW_MARGIN get their
# driver moved to their middle where they are all its loads, or a copy of
# it there. These come first, since they move clock arrivals. The timing
# repair sees the port and sink moves; a tree buffer's move keeps its nets'
# extracted parasitics until they are routed, so the next pass's view is
# the first to time it.
if {!$swaps_only} {
  set port_moves [ccc_eco_port_moves]
  set clock_buffers [ccc_eco_slew_buffers clock]
  ccc_tag_new_cells "clock slew buffer"
  set tree_buffers [ccc_eco_slew_buffers tree]
  ccc_tag_new_cells "tree slew buffer"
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
  puts "eco: pass $pass: $port_moves port registers moved, $clock_buffers clock slew buffers, $tree_buffers tree slew buffers, $data_buffers slew repeaters"
}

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
