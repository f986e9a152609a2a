set block [ord::get_db_block]

proc ccc_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tree net is ungated when it leads back to the clk port through tree
# buffers alone, with no clock gate and not through the ring clock mux.
proc ccc_ungated_clk {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# REGISTER TREE LEAVES
# A leaf is a tree buffer on the ungated clk tree whose output drives flop
# clock pins. Its input net is one buffer stage ahead of those flops. The
# SRAMs run on every cycle, so a branch behind a clock gate never serves.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {clkbuf_*} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set flops 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [ccc_ungated_clk [[$inst findITerm A] getNet]]} {
    lappend leaves [list $inst [ccc_center $output]]
  }
}

# SRAM CLOCK PINS
# Each SRAM clock pin joins the input net of the nearest leaf, so the SRAM
# is clocked one buffer stage early (the planned offset of about
# $CCC_SRAM_CLOCK_OFFSET ps at the slow corner). Macro input hold then needs
# little buffering and the read paths gain the same time.
foreach item $::ccc_sram_clocks {
  lassign $item name root
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [ccc_center $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer center
    set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect [$block findNet $root]
    puts "clock: $name back on $root, no register leaf found"
    continue
  }
  $iterm connect [[$best findITerm A] getNet]
  puts "clock: $name on [[[$best findITerm A] getNet] getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its leaf"
}
ccc_global_connect

# TIMING AFTER THE TREE
# The port budgets follow the tree, so the SDC is read again with the tree
# marked built, and timing is repaired against it.
set ::clock_tree_built 1
read_sdc $::env(CCC_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
ccc_global_connect
