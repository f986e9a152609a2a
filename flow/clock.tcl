# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, close to M2. The tree is
# routed on M4 and up, so it is estimated as M5 (19 ohm/um), which keeps the
# tree builder from over-buffering long branches.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the 13 SRAMs a macro tree of their own, clocked
# well ahead of the flops they trade data with. Their clock pins leave the
# clock net here and join the register tree once it is built.
set ::ccc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::ccc_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "clock: [llength $::ccc_sram_clocks] SRAM clock pins held back from the tree"

# CLOCK GATE SPLIT
# Synthesis gives one gate to each enable, and some drive over 300 flops
# across 150 um. The tree builder then puts the gate at the top of a deep
# subtree, clocked about 250 ps ahead of its flops, which costs the enable
# path that much and spreads the gated branches. Each large gate is cloned
# until every copy drives at most CCC_GATE_SINKS flops of one compact
# group, found by halving the group across its longer side, and each copy
# is placed at the middle of its group. Copy and original take the size
# CCC_GATE_MASTER, strong enough to drive the group without a subtree.
source $::env(CCC_FLOW)/groups.tcl
set block [ord::get_db_block]
set gate_limit $::env(CCC_GATE_SINKS)
set gate_master [[ord::get_db] findMaster $::env(CCC_GATE_MASTER)]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clone_count 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] <= $gate_limit} continue

  set groups [ccc_split_group $sinks $gate_limit]
  set master $gate_master
  $gate swapMaster $master
  set number 0
  foreach group $groups {
    if {$number == 0} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_split_$number"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split_$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      incr clone_count
    }
    ccc_move_group $group $net $copy
    incr number
  }
}
puts "clock: [llength $gates] clock gates, $clone_count copies added at $gate_limit flops a gate"
ccc_global_connect
detailed_placement

# The enables now drive several gates, so their slew and load are repaired
# before the tree is timed.
estimate_parasitics -placement
repair_design
detailed_placement
