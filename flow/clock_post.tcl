source $::env(CCC_FLOW)/groups.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc ccc_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The source of a clock net, found by walking up through tree buffers and
# inverters: a clock port, "gated" behind a clock gate, or "ring" behind the
# test clock mux. Results are kept per net, since every flop asks.
proc ccc_clock_source {net} {
  set walked {}
  set source other
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[info exists ::ccc_source($name)]} {
      set source $::ccc_source($name)
      break
    }
    lappend walked $name
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set source gated
      break
    }
    if {[string match *u_ring_clk_mux* [$driver getName]]} {
      set source ring
      break
    }
    if {![regexp {^(BUF|CLKBUF|HB|INV)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  foreach name $walked {
    set ::ccc_source($name) $source
  }
  return $source
}

# Clock arrival at a pin (ps), midway between early and late. The search is
# brought up to date first, since a path query alone does not run it.
proc ccc_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $found clk $corner] * 1e12}]
}

# Latency at each register clock pin, grouped by the branch that feeds it,
# with the SRAMs apart. Figures in ps at each corner.
proc ccc_report_tree {} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set group [ccc_clock_source [$iterm getNet]]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set group sram
      }
      dict for {corner time} $corners {
        dict lappend groups "$clock $group $corner" [expr {$time * 1e12}]
      }
    }
  }
  puts "clock: latency by branch (ps): clock branch corner sinks min mean max spread"
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock:   %-28s %6d %7.1f %7.1f %7.1f %7.1f" $key [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}

# TIMING AFTER THE TREE
# The port budgets follow the tree, so the SDC is read again with the tree
# marked built. The SRAMs are no sinks of the mean, so it is read before
# they join the tree.
set ::clock_tree_built 1
read_sdc $::env(CCC_FLOW_SDC)

# WIRE ESTIMATE
# Fitted to sign-off's extraction of r14 per Steiner um: signal wires
# carry 8% more capacitance than the platform's figure, and the built
# tree's wires twice the resistance of M5, since its leaves run on M2 and
# M3. The tree was built with the M5 figure, which steers its buffering.
set_wire_rc -signal -resistance 3.33e-02 -capacitance 1.87e-01
set_wire_rc -clock -resistance 3.79e-02 -capacitance 1.69e-01
estimate_parasitics -placement

# A new clock buffer on input drives the group's pins from the group's middle
proc ccc_clock_buffer {group master input buffer_name net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  ccc_move_group $group $net $buffer
}

# LONG LEAVES
# The tree builder clusters the flops of a small gated net by count, and
# some of its leaves spread 43 by 29 um. Routed, one read 175.7 ps of clock
# slew at typical (r14, limit 60). Each leaf wider or taller than
# CCC_LEAF_SPAN is halved until every part fits, and each new part gets a
# copy of the leaf buffer on the same input net, so its level count stays.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [ccc_clock_source $net] eq "tck"} continue
  set driver ""
  set sinks {}
  set inner 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(BUF|CLKBUF|HB|INV|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      set inner 1
    } else {
      lassign [ccc_center $iterm] x y
      lappend sinks [list $iterm [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }
  }
  if {$inner || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  lappend leaves [list $net $driver $sinks]
}
set leaf_copies 0
foreach leaf $leaves {
  lassign $leaf net driver sinks
  set groups [ccc_split_group $sinks [llength $sinks] $::env(CCC_LEAF_SPAN)]
  if {[llength $groups] < 2} continue
  set input [[$driver findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    ccc_clock_buffer $group [$driver getMaster] $input clkbuf_leaf_copy_$leaf_copies clknet_leaf_copy_$leaf_copies
    incr leaf_copies
  }
  ccc_move_group [lindex $groups 0] $net $driver
}
puts "clock: [llength $leaves] leaves, $leaf_copies leaf buffer copies at $::env(CCC_LEAF_SPAN) um"

# REGISTER TREE TAPS
# A tap is the output net of a buffer on the ungated clk tree that drives
# only further tree buffers, so its wire is short and its load light. Nets
# behind a clock gate never serve, because the SRAMs are clocked in every
# cycle, and the ring subtree changes clock with scan mode.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set mean_slow [expr {[dict get $clock_means slow] * 1e12}]
set target [expr {$mean_slow - $::env(CCC_SRAM_CLOCK_OFFSET)}]
puts [format "clock: mean flop latency %.1f ps at slow, SRAM target %.1f ps" $mean_slow $target]

set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [ccc_clock_source $net] ne "clk"} continue
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
    }
  }
  if {!$inner} continue
  lappend taps [list $net [ccc_center $output] [ccc_arrival [$inst getName]/Y slow]]
}
puts "clock: [llength $taps] taps on the ungated clk tree"

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# tap whose arrival puts the pin the planned offset ahead of the mean flop
# arrival. The first pick assumes a wire and buffer delay; each later pass
# uses the delay measured on the previous one, and the best measured tap is
# kept.
set buffer_master [[ord::get_db] findMaster $::env(CCC_SRAM_CLOCK_BUFFER)]
set wire_delay 0.15  ;# ps per um of Manhattan distance from tap to buffer
set reach 80         ;# um, the farthest tap tried after the first pick

proc ccc_pick_tap {taps x y micron target overhead wire_delay reach tried} {
  set best ""
  foreach tap $taps {
    lassign $tap net center arrival
    if {[dict exists $tried [$net getName]]} continue
    set distance [expr {(abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)) / double($micron)}]
    set error [expr {abs($arrival + $wire_delay * $distance + $overhead - $target)}]
    if {$distance > $reach} {
      if {[dict size $tried]} continue
      set error [expr {$error + 1000 + $distance}]
    }
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $distance $arrival]
    }
  }
  return [lrange $best 1 end]
}

set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
  lassign [ccc_center $pin] x y
  set box [$inst getBBox]
  set step [expr {3 * $micron}]
  set bx [expr {abs($x - [$box xMax]) < abs($x - [$box xMin]) ? $x + $step : $x - $step}]
  set index [llength $srams]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  dict set srams [$inst getName] [dict create buffer $buffer x $bx y $y overhead 20.0 tried {} best {}]
}

for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  dict for {name sram} $srams {
    set pick [ccc_pick_tap $taps [dict get $sram x] [dict get $sram y] $micron $target [dict get $sram overhead] $wire_delay $reach [dict get $sram tried]]
    if {![llength $pick]} continue
    lassign $pick tap distance arrival
    set input [[dict get $sram buffer] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    dict set srams $name tap [list $tap $distance $arrival]
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
  dict for {name sram} $srams {
    lassign [dict get $sram tap] tap distance arrival
    set latency [ccc_arrival $name/clk slow]
    set tried [dict get $sram tried]
    dict set tried [$tap getName] [list $tap $distance $latency]
    dict set srams $name tried $tried
    dict set srams $name overhead [expr {$latency - $arrival - $wire_delay * $distance}]
  }
}

# Back to the best tap measured for each SRAM
dict for {name sram} $srams {
  set best ""
  dict for {tap_name result} [dict get $sram tried] {
    if {$best eq "" || abs([lindex $result 2] - $target) < abs([lindex $best 2] - $target)} {
      set best $result
    }
  }
  set input [[dict get $sram buffer] findITerm A]
  $input disconnect
  $input connect [lindex $best 0]
  dict set srams $name tap $best
}
estimate_parasitics -placement
dict for {name sram} $srams {
  lassign [dict get $sram tap] tap distance
  set latency [ccc_arrival $name/clk slow]
  puts [format "clock: %-22s on %-26s %5.1f um, %6.1f ps, %5.1f ps ahead of the mean" \
    $name [$tap getName] $distance $latency [expr {$mean_slow - $latency}]]
}

# TEST CLOCK LEAVES
# The tree builder left the tck tree without leaf buffers, each leaf net
# driving about 20 TAP flops across 25 um, and r09 read 120 ps of clock
# slew at typical there (limit 60). Each leaf is split into groups of
# CCC_TCK_LEAF_SINKS flops, no wider or taller than CCC_LEAF_SPAN, each
# behind a buffer at its middle. Split by count alone, one group held four
# TAP flops and the reset synchronizer's second stage 100 um away in the
# die's corner, and read 126.5 ps of clock slew at typical (r16).
set tck_span [expr {$::env(CCC_LEAF_SPAN) * $micron}]
set tck_master [[ord::get_db] findMaster $::env(CCC_TCK_LEAF_BUFFER)]
set tck_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [ccc_clock_source $net] ne "tck"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![regexp {^(BUF|CLKBUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq ""} continue
  set groups [ccc_split_group $sinks $::env(CCC_TCK_LEAF_SINKS) $tck_span]
  if {[llength $groups] < 2} continue
  foreach group $groups {
    ccc_clock_buffer $group $tck_master $net clkbuf_tck_leaf_$tck_buffers clknet_tck_leaf_$tck_buffers
    incr tck_buffers
  }
}
puts "clock: $tck_buffers tck leaf buffers"

# REPAIR
ccc_global_connect
detailed_placement
estimate_parasitics -placement
ccc_report_tree
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

set ::env(SETUP_SLACK_MARGIN) $::env(CCC_TREE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CCC_TREE_HOLD_MARGIN)

# Setup repair can be left out of trial runs on a database that misses
# timing by far (CCC_SETUP_REPAIR = 0), where it runs for hours.
if {![info exists ::env(CCC_SETUP_REPAIR)] || $::env(CCC_SETUP_REPAIR)} {
  repair_timing_helper -setup
}

# USEFUL SKEW
# Clock gates and registers that still miss setup after the repair are
# clocked later where what they launch has room (skew.tcl), and the repair
# runs again on what is left. Before the repair, with thousands of
# endpoints failing, the stage added 1,259 cells and reached -188 ps (r13's
# first tree); after it, 188 cells took TNS from -3.74 to -0.87 ns on r09's
# tree.
source $::env(CCC_FLOW)/skew.tcl
set ::ccc_skew_count 0
set skew_cells [ccc_useful_skew $::env(CCC_SKEW_CELL) $::env(CCC_SKEW_MARGIN) 8]
puts "clock: $skew_cells clock delay cells for useful skew"
ccc_skew_report
ccc_global_connect
detailed_placement
estimate_parasitics -placement

# The port budgets are measured again, now that the stage has delayed its
# gates and registers, as sign-off measures them on the final tree. In r16
# the register nearest the mean after the tree sat behind a window gate that
# the stage then delayed, so the flow timed every input later than sign-off
# did, and sign-off found 83 input hold misses at SS (fill_data, event_data
# and scan_in, -44.2 ps). Reading the SDC again replaces each budget.
read_sdc $::env(CCC_FLOW_SDC)
report_worst_slack -max
report_tns
if {![info exists ::env(CCC_SETUP_REPAIR)] || $::env(CCC_SETUP_REPAIR)} {
  repair_timing_helper -setup
}

# PORT REGISTERS
# After the last setup repair: the tree is built with LVT buffers only, but
# the repairs leave some in SLVT, and in r20 the branch of two copies of the
# merger's input gate came out 55 ps early only after the second repair
# (no port register was early before it). The budgets are read again.
source $::env(CCC_FLOW)/ports.tcl
ccc_port_balance $::env(CCC_SKEW_CELL) $::env(CCC_PORT_MARGIN) 3
ccc_global_connect
detailed_placement
estimate_parasitics -placement
read_sdc $::env(CCC_FLOW_SDC)

# HOLD
# Hold is repaired over both corners, so the fast one binds, with the flow's
# margin on top of the SDC's 8 ps. Buffers are capped at 10% of the cell
# count, about half the hold buffer area that the targets allow. Running out of buffers stops the resizer (RSZ-0060) with the buffers it
# has placed kept. The stage then goes on, so the misses are measured at
# the later stages, and the log says so.
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  puts "clock: hold repair stopped early: $message"
}
detailed_placement
check_placement -verbose
ccc_global_connect

set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "clock: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
