read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set handoff $::env(CCC_HANDOFF)

# SUPPLY PINS
# The database's supply pins cover the M9 straps alone. Every strap above
# the signal layers becomes a pin shape, so that the chip's bumps land on M9
# and its own grid can join on M8 as well.
set signal_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set supply_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_top} {
    lappend supply_layers [$layer getName]
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    error "handoff: supply net [$net getName] has no pin"
  }
  set existing {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni $supply_layers} continue
      set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape in $existing} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      lappend existing $shape
    }
  }
}

# LEF ABSTRACT
# Every signal layer is blocked whole. Obstructions on the supply layers
# and on the implant layers are dropped: the supply layers hold nothing but
# the straps, which are pins now.
set raw_lef $handoff/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $signal_top} {
    lappend signal_layers [$layer getName]
  }
}

set input [open $raw_lef]
set output [open $handoff/$design.lef w]
set in_obstruction 0
set keep 1
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $signal_layers}]
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
file delete $raw_lef

# NETLISTS
# The plain netlist leaves out the cells without signal pins (fill, decap,
# tap); the one for chip-level LVS keeps them, with their supplies.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/${design}_physical.v

# SCAN CHAINS
# Each chain is traced in the final database from its scan_in port,
# through repair and hold buffers, to its scan_out port. An element is a
# scan flop (SI to QN, so it inverts) or a lockup latch (D to Q).
proc scan_sinks {net inverted depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list lockup $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A" && $depth < 64} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
        lappend found {*}[scan_sinks $output $flip [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set traced {}
foreach index $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inverted 0
  set elements {}
  set end ""
  while {$end eq ""} {
    set sinks [scan_sinks $net $inverted 0]
    if {[llength $sinks] != 1} {
      error "handoff: chain $index splits or ends after [llength $elements] elements ([llength $sinks] successors)"
    }
    lassign [lindex $sinks 0] kind item inverted
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[llength $elements] > $scan_flops + 1000} {
      error "handoff: chain $index does not end"
    }
    lappend elements [list $kind $item $inverted]
    if {$kind eq "flop"} {
      set net [[$item findITerm QN] getNet]
      set inverted [expr {!$inverted}]
    } else {
      set net [[$item findITerm Q] getNet]
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    error "handoff: scan_in\[$index\] reaches $end"
  }
  lappend traced $index $elements $inverted
}

set stitched 0
foreach {index elements out_inverted} $traced {
  foreach element $elements {
    incr stitched [expr {[lindex $element 0] eq "flop"}]
  }
}
if {$stitched != $scan_flops} {
  error "handoff: $stitched of $scan_flops scan flops are on the chains"
}

# The stitched order from placement, for comparison
set placed {}
if {[file exists $::env(CCC_SCAN_DEF)]} {
  set input [open $::env(CCC_SCAN_DEF)]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^- (\S+)} $line -> chain]} {
      dict set placed $chain {}
    } elseif {[regexp {^\s+(\S+) \( IN \S+ \) \( OUT \S+ \)} $line -> name]} {
      dict lappend placed $chain $name
    }
  }
  close $input
}

# Test controls as the shift and capture SDCs hold them
set scan_mode_pin u_tap.u_scan_mode_buf.u_buf/Y
if {[$block findInst [file dirname $scan_mode_pin]] eq "NULL"} {
  error "handoff: no scan mode buffer [file dirname $scan_mode_pin]"
}
set controls [list \
  "scan mode: TAP instruction SCAN_CONFIG (0010) with data bit 0 set, which holds $scan_mode_pin at 1" \
  "shift: scan mode 1, scan_en 1, clk at 10 ns" \
  "capture: scan mode 1, scan_en 0, clk at 1.06667 ns" \
  "chain i runs from scan_in\[i\] to scan_out\[i\]" \
  "each scan flop (SDFH) shifts SI to QN and inverts, and each lockup latch (DLL) passes D to Q"]

# DEF SCANCHAINS
set def [open $handoff/${design}_scan.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;"
foreach control $controls {
  puts $def "# $control"
}
puts $def "SCANCHAINS [llength $chains] ;"
foreach {index elements out_inverted} $traced {
  set flops 0
  puts $def "- chain_$index\n  + START PIN scan_in\[$index\]\n  + ORDERED"
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "flop"} {
      puts $def "    [$inst getName] ( IN SI ) ( OUT QN )"
      incr flops
    } else {
      puts $def "    [$inst getName] ( IN D ) ( OUT Q )"
    }
  }
  puts $def "  + STOP PIN scan_out\[$index\]\n  + PARTITION clk MAXBITS $flops ;"
}
puts $def "END SCANCHAINS\nEND DESIGN"
close $def

# SCAN TABLE
set table [open $handoff/${design}_scan.txt w]
foreach control $controls {
  puts $table "# $control"
}
puts $table "# position 0 is next to scan_in"
puts $table "# load: inv where the bit shifted in at scan_in reaches the element inverted"
puts $table "# unload: inv where the element's bit leaves at scan_out inverted"
puts $table ""
puts $table [format "%-6s %-12s %-12s %6s %8s" chain scan_in scan_out flops lockups]
set lengths {}
foreach {index elements out_inverted} $traced {
  set flops 0
  set lockups 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      incr flops
    } else {
      incr lockups
    }
  }
  lappend lengths $flops
  puts $table [format "%-6s %-12s %-12s %6d %8d" $index "scan_in\[$index\]" "scan_out\[$index\]" $flops $lockups]
}
puts $table ""
puts $table [format "%-6s %-9s %-7s %-6s %-6s %-24s %s" chain position element load unload cell instance]
set mismatched {}
foreach {index elements out_inverted} $traced {
  set names {}
  set position 0
  foreach element $elements {
    lassign $element kind inst load
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    set unload [expr {$out_inverted ^ $load}]
    puts $table [format "%-6s %-9d %-7s %-6s %-6s %-24s %s" $index $position $kind [expr {$load ? "inv" : "-"}] [expr {$unload ? "inv" : "-"}] $master $name]
    lappend names [$inst getName]
    incr position
  }
  if {[dict exists $placed chain_$index] && [dict get $placed chain_$index] ne $names} {
    lappend mismatched $index
  }
}
close $table

puts "handoff: [llength $chains] chains, $stitched scan flops, lengths [lsort -integer -unique $lengths]"
if {[dict size $placed] && [llength $mismatched]} {
  puts "handoff: chains $mismatched differ from the stitched order in [file tail $::env(CCC_SCAN_DEF)]"
} elseif {[dict size $placed]} {
  puts "handoff: every chain follows the stitched order in [file tail $::env(CCC_SCAN_DEF)]"
}
