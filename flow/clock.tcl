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
