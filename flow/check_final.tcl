read_db [file join $::env(RESULTS_DIR) $::env(CCC_CHECK_ODB)]
set block [ord::get_db_block]
set failures 0

# SHARED PROCS
# Only the procs of check_floorplan.tcl are taken (verdict, um, port_order,
# chain_next). Sourcing it whole would run its checks, and its wire loop
# calls a method that dbWire lacks, so it stops on a routed database.
set floorplan_file [open $::env(CCC_FLOW)/check_floorplan.tcl]
set command ""
foreach line [split [read $floorplan_file] "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[regexp {^\s*proc\s} $command]} {
    eval $command
  }
  set command ""
}
close $floorplan_file
foreach name {verdict um port_order chain_next} {
  if {[info procs $name] eq ""} {
    error "check_floorplan.tcl no longer defines $name"
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# CELLS
# Logic cells leave out fillers, decaps and tap cells. The utilization
# counts tap cells as the floorplan check does.
set cell_area 0.0
set macro_area 0.0
set logic_count 0
set logic_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set tree_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} continue
  incr logic_count
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}

# OUTLINE
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - 54.0) <= 2.0}] [format "%.1f%% of the core (54 +/- 2), cells %.0f um2, macros %.0f um2" $utilization $cell_area $macro_area]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {$aspect >= 1.28 && $aspect <= 1.38}] [format "%.3f (1.28 to 1.38), core %.2f x %.2f um" $aspect $core_width $core_height]

# VT MIX AND HOLD BUFFERS
set slvt_share [expr {$logic_count ? 100.0 * $slvt_count / $logic_count : 100.0}]
verdict slvt_share [expr {$logic_count > 0 && $slvt_share <= 32.0}] [format "%.1f%% (at most 32), %d of %d logic cells" $slvt_share $slvt_count $logic_count]

# Hold is repaired after the clock tree, so a database without one has
# nothing to measure.
set hold_share [expr {$logic_area > 0 ? 100.0 * $hold_area / $logic_area : 100.0}]
if {$tree_buffers == 0} {
  verdict hold_buffers 0 "no clock tree in the database, hold not repaired yet ($hold_count hold cells)"
} else {
  verdict hold_buffers [expr {$hold_share < 10.0}] [format "%.2f%% of cell area (under 10), %d buffers, %.1f of %.1f um2" $hold_share $hold_count $hold_area $logic_area]
}

# SCAN CHAINS
set lengths {}
set problems {}
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set end ""
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set next [chain_next $net]
    if {[llength $next] != 1} break
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    set inst [$item getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "scan_in\[$chain\] does not reach scan_out\[$chain\]"
    continue
  }
  lappend lengths $length
  incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  lappend problems "$stitched of $scan_flops scan flops on chains"
}
verdict scan_chains [expr {[llength $lengths] == 16 && ![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "[llength $lengths] chains, $stitched flops"}]
set spread -1
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
}
verdict scan_balance [expr {$spread >= 0 && $spread <= 1}] "lengths [lsort -integer -unique $lengths]"

# PINS
# Streams on the north edge in the order of port_order, every other signal
# port on the south edge.
set north {}
set misplaced {}
set south_count 0
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    lappend misplaced "[$bterm getName] unplaced"
    continue
  }
  set box [lindex $boxes 0]
  dict set pin_layers [[$box getTechLayer] getName] 1
  set stream [regexp {^(event|rate|miss|fill)_} [$bterm getName]]
  if {[$box yMax] == [$die yMax]} {
    lappend north [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [$bterm getName]]
  } elseif {[$box yMin] == [$die yMin] && !$stream} {
    incr south_count
  } else {
    lappend misplaced [$bterm getName]
  }
}
set north_names {}
foreach item [lsort -real -index 0 $north] {
  lappend north_names [lindex $item 1]
}
verdict north_edge [expr {$north_names eq [port_order]}] "[llength $north_names] pins, [llength [port_order]] expected in the order event, rate, miss request, fill"
verdict south_edge [expr {![llength $misplaced] && $south_count > 0}] "$south_count pins, [llength $misplaced] elsewhere [lrange $misplaced 0 4]"

# ROUTING LAYERS
# Segments and patches are counted per layer from each net's wire. The
# first point of a path is no segment, and every later point ends one. A
# via counts only when it lands above M7, so the pin vias to M1 do not.
set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_VWIRE]
set junctions [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set unrouted 0
set routed 0
set segments {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set fresh 1
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $starts} {
      set fresh 1
    } elseif {$opcode in $points} {
      if {!$fresh} {
        dict incr segments [[$decoder getLayer] getName]
      }
      set fresh 0
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      dict incr segments [[$decoder getLayer] getName]
    } elseif {$opcode in $vias} {
      if {[[$decoder getLayer] getRoutingLevel] > 7} {
        dict incr segments [[$decoder getLayer] getName]
      }
      set fresh 0
    } elseif {$opcode in $junctions} {
      set fresh 0
    }
  }
  $decoder -delete
}
set low_wires [expr {[dict exists $segments M1] ? [dict get $segments M1] : 0}]
set high_wires 0
set used_layers {}
dict for {layer count} $segments {
  lappend used_layers $layer
  if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > 7} {
    incr high_wires $count
  }
}
set bad_pins {}
foreach layer [dict keys $pin_layers] {
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    lappend bad_pins $layer
  }
}
verdict routed [expr {$routed > 0 && $unrouted == 0}] [expr {$routed ? "$routed signal nets routed, $unrouted without a wire" : "not routed ($unrouted signal nets without a wire)"}]
verdict signal_layers [expr {$routed > 0 && $low_wires == 0 && $high_wires == 0 && ![llength $bad_pins]}] [expr {$routed ? "wires on [lsort $used_layers], $low_wires shapes on M1, $high_wires above M7, pins on [lsort [dict keys $pin_layers]]" : "not routed"}]

set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict set grid_layers [$net getName] [$layer getName] 1
      }
    }
  }
}
set grid_ok 1
set grid_figure {}
foreach net {VDD VSS} {
  set layers [expr {[dict exists $grid_layers $net] ? [lsort [dict keys [dict get $grid_layers $net]]] : {}}]
  if {"M8" ni $layers || "M9" ni $layers} {
    set grid_ok 0
  }
  lappend grid_figure "$net on [expr {[llength $layers] ? $layers : {none}}]"
}
verdict power_layers $grid_ok [join $grid_figure ", "]

# CLOCK TREE RULES
# Every net that the tree builder gave a non-default rule must carry the
# same rule here. The tree stage's database (CCC_TREE_ODB) names them.
set expected {}
set tree_db [odb::dbDatabase_create]
set tree_file [file join $::env(RESULTS_DIR) $::env(CCC_TREE_ODB)]
puts "clock_rules: reading $tree_file"
if {![file readable $tree_file]} {
  set tree_error "no tree database $tree_file"
} elseif {[catch {odb::read_db $tree_db $tree_file} message] || [$tree_db getChip] eq "NULL"} {
  set tree_error "tree database $tree_file not read"
} else {
  set tree_error ""
  foreach net [[[$tree_db getChip] getBlock] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set expected [$net getName] [$rule getName]
    }
  }
}
odb::dbDatabase_destroy $tree_db
set missing {}
set bare {}
dict for {name rule} $expected {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
  } elseif {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne $rule} {
    lappend bare $name
  }
}
set kept [expr {[dict size $expected] - [llength $missing] - [llength $bare]}]
if {$tree_error ne ""} {
  verdict clock_rules 0 $tree_error
} else {
  verdict clock_rules [expr {[dict size $expected] > 0 && $kept == [dict size $expected]}] \
    "$kept of [dict size $expected] tree nets keep their rule, [llength $bare] without it [join [lrange $bare 0 3] " "], [llength $missing] missing [join [lrange $missing 0 3] " "]"
}

if {$failures} {
  puts "final check: $failures failed"
  exit 1
}
puts "final check: all passed"
