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
# A group is also no wider or taller than CCC_GATE_SPAN: a write-buffer
# entry's flops lie in the two channels either side of a bank macro pair,
# and a group taken from both put its gate's middle inside the macros. The
# gate was legalised to one side, and the leaf on the other side ran 43 um
# to its flops: 452 ps of clock slew and -76.7 ps of hold at global route
# (r17's first tree).
source $::env(CCC_FLOW)/groups.tcl
set block [ord::get_db_block]
set gate_limit $::env(CCC_GATE_SINKS)
set gate_span [expr {$::env(CCC_GATE_SPAN) * [$block getDbUnitsPerMicron]}]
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
  if {[llength [ccc_split_group $sinks $gate_limit $gate_span]] < 2} continue

  set groups [ccc_split_group $sinks $gate_limit $gate_span]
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

# SCAN INPUT BUFFERS
# The chains are stitched after the platform has buffered the ports, so a
# scan_in could reach its first flop's SI with nothing between, which
# sign-off's port buffer check fails (r16: 6 of 16 ports). Each scan_in
# without a buffer gets one beside its pin, legalised below.
set scan_in_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_in_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffered 0
  foreach iterm $loads {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered || ![llength $loads]} continue
  set buffer [odb::dbInst_create $block $scan_in_master scan_in_buffer_$scan_in_buffers]
  set buffered_net [odb::dbNet_create $block scan_in_net_$scan_in_buffers]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr scan_in_buffers
}
puts "clock: $scan_in_buffers scan_in buffers"
ccc_global_connect
detailed_placement

# The enables now drive several gates, so their slew and load are repaired
# before the tree is timed. The wrapper buffers' input nets are held only
# for the placer's repair (setup.tcl), so they are released for this one:
# held to the end, u_tap.scan_level ran 120 um from an INVx1 to the scan
# mode buffer and read 486 ps of slew at SS (r16, limit 300). A later
# stage holds the short net that is left.
# repair_design stops on a held load pin among other loads (RSZ-3006 on
# u_tap.scan_level in r23, which also feeds a capture gate 110 um from the
# buffer), so such a buffer first gets a feed buffer of its own beside it
# and keeps a single-load input net.
set feed_index 0
foreach inst [ccc_wrapper_buffers] {
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getITerms]] <= 2} continue
  set box [$inst getBBox]
  $inst setDoNotTouch 0
  $input setDoNotTouch 0
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$input getName] -load_pins [list [$inst getName]/A] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name test_feed_$feed_index -net_name test_feed_net_$feed_index
  $inst setDoNotTouch 1
  set feed [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  puts "clock: feed buffer [$feed getName] for [$inst getName] on [$input getName]"
  incr feed_index
}

foreach inst [ccc_wrapper_buffers] {
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL"} {
    $input setDoNotTouch 0
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
