read_db $::env(RESULTS_DIR)/$::env(CCC_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict {name ok figure} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-28s %-6s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# UTILIZATION AND ASPECT
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - 54.0) <= 2.0}] [format "%.1f%% of the core (54 +/- 2), cells %.0f um2, macros %.0f um2" $utilization $cell_area $macro_area]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect / (4.0 / 3.0) - 1.0) <= 0.02}] [format "%.3f (4:3 = 1.333 +/- 2%%), core %.2f x %.2f um" $aspect $core_width $core_height]

# MACROS
proc macro_list {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

set banks [macro_list u_bank_ram_*]
set pending [macro_list u_pend_ram*]
set tags [macro_list u_tag_ram_*]
verdict macro_count [expr {[llength $banks] == 8 && [llength $pending] == 1 && [llength $tags] == 4}] "[llength $banks] banks, [llength $pending] pending, [llength $tags] tag macros"

set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macro_legal [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "inside the core, fixed, no overlap"}]

# The row, west to east: C0 C1 .. C7 P, flush south, west macro of each
# pair mirrored so both pin edges face the channel between them.
set problems {}
set row [concat $banks $pending]
set previous_x -1
for {set index 0} {$index < [llength $row]} {incr index} {
  set inst [lindex $row $index]
  set box [$inst getBBox]
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend problems "[$inst getName] is [$inst getOrient], not $expected"
  }
  if {[$box yMin] != [$core yMin]} {
    lappend problems "[$inst getName] not flush with the south edge"
  }
  if {[$box xMin] <= $previous_x} {
    lappend problems "[$inst getName] out of order"
  }
  set previous_x [$box xMin]
}
set channels {}
foreach {west east} $banks {
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lappend channels [format %.1f $gap]
  if {$gap < 12.0} {
    lappend problems "channel [$west getName] to [$east getName] is [format %.1f $gap] um"
  }
}
set east_edge [um [expr {[$core xMax] - [[[lindex $pending 0] getBBox] xMax]}]]
lappend channels [format %.1f $east_edge]
if {$east_edge < 12.0} {
  lappend problems "no channel east of the pending macro"
}
verdict bank_row [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "mirrored pairs, channels $channels um"}]

set problems {}
foreach inst $tags index {0 1 2 3} {
  set box [$inst getBBox]
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend problems "[$inst getName] is [$inst getOrient], not $expected"
  }
  if {[um [$box xMax]] > $core_x0 + $core_width / 2 || [um [$box yMin]] < $core_y0 + $core_height / 2} {
    lappend problems "[$inst getName] not in the north-west quarter"
  }
}
verdict tag_block [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "two facing pairs in the north-west"}]

# KEEP-OUTS
set halo_dbu [expr {round($::env(CCC_MACRO_HALO) * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    if {[$cell getPlacementStatus] eq "NONE"} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $::env(CCC_MACRO_HALO) um of a macro"

# PINS
proc port_order {} {
  set names {}
  foreach stream {event rate miss fill} {
    foreach part {valid data ready} {
      set bits {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq "${stream}_$part"} {
          lappend bits [list 0 $name]
        } elseif {[regexp "^${stream}_${part}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
          lappend bits [list $index $name]
        }
      }
      foreach item [lsort -integer -index 0 $bits] {
        lappend names [lindex $item 1]
      }
    }
  }
  return $names
}

set north {}
set south {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[$box yMax] == [$die yMax]} {
        lappend north [list $x [$bterm getName]]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend south [list $x [$bterm getName]]
      } else {
        lappend south [list $x "[$bterm getName] (west or east edge)"]
      }
    }
  }
}
set north_names {}
foreach item [lsort -real -index 0 $north] {
  lappend north_names [lindex $item 1]
}
set expected [port_order]
verdict north_edge [expr {$north_names eq $expected}] "[llength $north_names] pins, [llength $expected] expected in the order event, rate, miss request, fill"

set spans {}
set row [concat $banks $pending]
for {set index 0} {$index < [llength $row]} {incr index 2} {
  set west [lindex $row $index]
  set east [lindex $row [expr {$index + 1}]]
  set x0 [um [[$west getBBox] xMax]]
  set x1 [expr {$east eq "" ? $core_x1 : [um [[$east getBBox] xMin]]}]
  lappend spans [list $x0 $x1]
}
set outside {}
foreach item $south {
  lassign $item x name
  set inside 0
  foreach span $spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend outside $name
  }
}
verdict south_edge [expr {![llength $outside] && [llength $south] > 0}] "[llength $south] pins, [llength $outside] outside a bank channel [lrange $outside 0 4]"

# ROUTING LAYERS
set signal_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
set pin_layers [dict keys $layers]
foreach layer $pin_layers {
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    set signal_ok 0
  }
}
verdict signal_layers $signal_ok "routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), pins on $pin_layers"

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
foreach net {VDD VSS} {
  if {![dict exists $grid_layers $net M8] || ![dict exists $grid_layers $net M9]} {
    set grid_ok 0
  }
}
verdict power_layers $grid_ok "VDD on [expr {[dict exists $grid_layers VDD] ? [lsort [dict keys [dict get $grid_layers VDD]]] : {none}}]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins and lockup
# latches, across any buffers that repair added, to its scan_out port.
# The next element on a net: a scan port, an SI pin or a lockup latch's D,
# found directly on the net or behind buffers that repair added.
proc chain_next {net {depth 0}} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
      lappend found [list port [$port getName]]
    }
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
      lappend found [list pin $iterm]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A" && $depth < 64} {
      lappend buffers $inst
    }
  }
  if {![llength $found]} {
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_next $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set chain_count 0
set lengths {}
set problems {}
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    set inst [$item getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr length
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "scan_in\[$chain\] does not reach scan_out\[$chain\]"
    continue
  }
  if {[string match {*_sync.first_stage*} $last]} {
    lappend problems "chain $chain ends on synchronizer stage $last"
  }
  incr chain_count
  incr stitched $length
  lappend lengths $length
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
verdict scan_chains [expr {$chain_count == 16 && ![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "$chain_count chains, $stitched flops"}]
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
} else {
  set spread -1
}
verdict scan_balance [expr {$spread >= 0 && $spread <= 1}] "lengths [lsort -integer -unique $lengths]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
