source $::env(CCC_FLOW)/groups.tcl

proc ccc_scan_excluded {name} {
  foreach pattern $::env(CCC_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc ccc_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# FLOP SWAP
# Every DFFHQN outside the exclusions becomes the SDFH of the same drive and
# Vt. ASAP7 has no scan flop with an asynchronous reset, and the reset
# synchronizers and TAP flops are excluded by name as well.
proc ccc_scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [ccc_port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[ccc_scan_excluded $name]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_${vt} in the loaded libraries"
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept excluded by name"
}

# CLOCK DOMAIN AND GATE OF A FLOP
# The clock net is followed back through buffers, inverters and clock gates.
# A flop behind the ring clock mux belongs to the ring domain, which shifts
# on clk through the mux but sits on its own branch of the tree. The gate is
# the clock gate nearest the flop, or root for a flop on the ungated tree.
proc ccc_clock_source {iterm} {
  set net [$iterm getNet]
  set gate root
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $gate]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return [list none $gate]
    }
    set inst [$driver getInst]
    if {[string match {*u_ring_clk_mux*} [$inst getName]]} {
      return [list ring $gate]
    }
    if {$gate eq "root" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return [list [$inst getName] $gate]
    }
    set net [$next getNet]
  }
  return [list none $gate]
}

proc ccc_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# CLOCK GROUPS
# The clock tree step cuts every gate into copies of at most CCC_GATE_SINKS
# flops, halving each group across its longer side. The same cut is made
# here on the placed flops, with the ungated flops as one more group, so
# that a chain can follow the branches that the tree will build.
proc ccc_clock_groups {flops limit} {
  set by_gate {}
  foreach flop $flops {
    dict lappend by_gate [lindex $flop 4] $flop
  }
  set grouped {}
  dict for {gate members} $by_gate {
    set number 0
    foreach group [ccc_split_group $members $limit] {
      foreach flop $group {
        lappend grouped [linsert $flop end "$gate/$number"]
      }
      incr number
    }
  }
  return $grouped
}

# CHAIN ORDER
# Flops are cut by x into as many strips as chains, equal in count within
# one. A chain climbs the west half of its strip and comes down the east
# half, so it starts and ends near its pin pair on the south edge. Along
# the way it takes the strip's flops clock group by group, groups in the
# order of their centres, so that neighbours on a chain mostly share a
# branch of the tree and shift paths need little hold repair. The ring
# domain's flops of a strip sit at the top of the climb, between two
# lockup latches, so every chain starts and ends in the clk domain and
# scan_out is never driven from the ring domain.
proc ccc_serpentine {members} {
  set groups {}
  foreach member $members {
    dict lappend groups [lindex $member 5] $member
  }
  set centres {}
  dict for {group flops} $groups {
    set sx 0.0
    set sy 0.0
    foreach flop $flops {
      set sx [expr {$sx + [lindex $flop 1]}]
      set sy [expr {$sy + [lindex $flop 2]}]
    }
    set count [llength $flops]
    lappend centres [list $group [expr {$sx / $count}] [expr {$sy / $count}] $count]
  }

  set west {}
  set east {}
  set taken 0
  foreach centre [lsort -real -index 1 $centres] {
    if {2 * $taken < [llength $members]} {
      lappend west $centre
    } else {
      lappend east $centre
    }
    incr taken [lindex $centre 3]
  }

  set climb {}
  foreach centre [lsort -real -index 2 $west] {
    set climb [ccc_append_group $climb [dict get $groups [lindex $centre 0]]]
  }
  set descent {}
  foreach centre [lsort -real -decreasing -index 2 $east] {
    set descent [ccc_append_group $descent [dict get $groups [lindex $centre 0]]]
  }
  return [list $climb $descent]
}

# A group is taken up or down, whichever end lies nearer the last flop
proc ccc_append_group {order flops} {
  set upward [lsort -real -index 2 $flops]
  if {![llength $order]} {
    return $upward
  }
  set downward [lreverse $upward]
  lassign [lrange [lindex $order end] 1 2] x y
  set low [lindex $upward 0]
  set high [lindex $downward 0]
  if {abs([lindex $high 1] - $x) + abs([lindex $high 2] - $y) < abs([lindex $low 1] - $x) + abs([lindex $low 2] - $y)} {
    return [concat $order $downward]
  }
  return [concat $order $upward]
}

# CHAIN ENDS
# The first and last flop of a chain are port registers, held to the port
# skew limit. A flop behind a clock gate is clocked up to 100 ps after the
# mean (r09: five chain ends at +96 ps against 53 allowed), so each chain
# begins and ends on the ungated flop nearest its south end.
proc ccc_scan_end {members position} {
  set order [expr {$position eq "end" ? [lreverse $members] : $members}]
  set index 0
  foreach flop $order {
    if {[lindex $flop 4] eq "root"} break
    incr index
  }
  if {$index >= [llength $order]} {
    return $members
  }
  set order [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
  return [expr {$position eq "end" ? [lreverse $order] : $order}]
}

proc ccc_scan_order {flops chain_count} {
  set sorted [lsort -real -index 1 $flops]
  set total [llength $sorted]
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
    set core {}
    set ring {}
    foreach flop $strip {
      if {[lindex $flop 3] eq "ring"} {
        lappend ring $flop
      } else {
        lappend core $flop
      }
    }
    lassign [ccc_serpentine $core] west east
    lassign [ccc_serpentine $ring] ring_west ring_east
    set west [ccc_scan_end $west 0]
    set east [ccc_scan_end $east end]
    lappend chains [concat $west $ring_west $ring_east $east]
  }
  return $chains
}

# SCAN BUFFERS
# A flop whose output has little setup slack at global placement drives
# its chain neighbour through a buffer placed beside it, so that the scan
# wire does not load the functional path.
proc ccc_scan_buffer {inst net} {
  set block [ord::get_db_block]
  set index [incr ::ccc_scan_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_buffer_$index]
  set output [odb::dbNet_create $block scan_buffer_${index}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[$inst findITerm QN] getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# STITCH
proc ccc_scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain_count $::env(CCC_SCAN_CHAINS)
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
  set lockup_distance [expr {[info exists ::env(CCC_SCAN_LOCKUP_DISTANCE)] ? $::env(CCC_SCAN_LOCKUP_DISTANCE) : 60.0}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
    lassign [ccc_location $inst] x y
    lassign [ccc_clock_source [$inst findITerm CLK]] source gate
    set domain [expr {$source eq "ring" ? "ring" : "clk"}]
    if {$source ni {clk ring}} {
      error "scan: [$inst getName] is clocked from $source, not from clk or the ring clock mux"
    }
    lappend flops [list $inst $x $y $domain $gate]
  }
  if {[llength $flops] < $chain_count} {
    error "scan: [llength $flops] scan flops for $chain_count chains"
  }

  set flops [ccc_clock_groups $flops $::env(CCC_GATE_SINKS)]
  set chains [ccc_scan_order $flops $chain_count]

  # Slack is read before any scan wire exists. The margin is wider than the
  # skew between gated branches, which moves these paths once the tree is in.
  set buffer_slack 100.0  ;# ps
  set critical {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    set slack [get_property [get_pins [$inst getName]/QN] slack_max]
    if {[string is double -strict $slack] && $slack < $buffer_slack} {
      dict set critical $inst 1
    }
  }
  set ::ccc_scan_buffers 0

  set lockups 0
  set gate_changes 0
  set group_changes 0
  set chain_file [open $::env(CCC_SCAN_DEF) w]
  puts $chain_file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ccc ;\nSCANCHAINS $chain_count ;"

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set previous_net [ccc_port_net "scan_in\[$chain\]"]
    set previous ""
    set elements {}
    foreach flop $order {
      lassign $flop inst x y domain
      if {$previous ne ""} {
        lassign $previous previous_inst previous_x previous_y previous_domain
        set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        if {[lindex $flop 4] ne [lindex $previous 4]} {
          incr gate_changes
        }
        if {[lindex $flop 5] ne [lindex $previous 5]} {
          incr group_changes
        }
        if {$domain ne $previous_domain || $distance > $lockup_distance} {
          # Lockup latch, transparent while the launching flop's clock is
          # low, so the next flop sees the bit half a cycle later.
          set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
          [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
          [$latch findITerm D] connect $previous_net
          set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
          [$latch findITerm Q] connect $latch_net
          $latch setLocation [expr {round(($x + $previous_x) / 2 * $dbu)}] [expr {round(($y + $previous_y) / 2 * $dbu)}]
          $latch setPlacementStatus PLACED
          lappend elements "[$latch getName] ( IN D ) ( OUT Q )"
          set previous_net $latch_net
          incr lockups
        }
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous_net
      }
      if {[dict exists $critical $inst]} {
        set previous_net [ccc_scan_buffer $inst $previous_net]
      }
      lappend elements "[$inst getName] ( IN SI ) ( OUT QN )"
      set previous $flop
    }
    ccc_scan_drive_output "scan_out\[$chain\]" $previous_net

    puts $chain_file "- chain_$chain\n  + START PIN scan_in\[$chain\]\n  + FLOATING"
    foreach element $elements {
      puts $chain_file "    $element"
    }
    puts $chain_file "  + STOP PIN scan_out\[$chain\]\n  + PARTITION clk MAXBITS [llength $order] ;"
  }
  puts $chain_file "END SCANCHAINS\nEND DESIGN"
  close $chain_file
  ccc_sweep_ties

  set lengths {}
  foreach order $chains {
    lappend lengths [llength $order]
  }
  puts "scan: [llength $flops] flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
  puts "scan: $gate_changes clock gate changes and $group_changes clock group changes along the chains, $::ccc_scan_buffers scan buffers"
}

# SCAN ENABLE TREE
# Every scan flop and clock gate has its SE pin on scan_en, behind the
# buffers that timing-driven placement has put in. The pins are cut by
# place into groups of at most CCC_SCAN_EN_SINKS within CCC_SCAN_EN_SPAN um,
# each behind a buffer of its own at its middle fed from the port, and the
# repair after placement buffers the port's net out to those buffers. Left
# to repair alone, one buffer drove 65 SE pins over 50 by 81 um, which
# routed read 0.383 ns of slew at SS against 0.3 (r14).
proc ccc_scan_enable_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set pins [concat $pins [ccc_scan_enable_pins [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ccc_scan_enable_tree {} {
  set block [ord::get_db_block]
  set root [ccc_port_net scan_en]
  set master [[ord::get_db] findMaster $::env(CCC_SCAN_EN_BUFFER)]
  set sinks {}
  foreach iterm [ccc_scan_enable_pins $root] {
    lassign [ccc_location [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} {
    error "scan: no SE pin behind scan_en"
  }
  set count 0
  foreach group [ccc_split_group $sinks $::env(CCC_SCAN_EN_SINKS) $::env(CCC_SCAN_EN_SPAN)] {
    set buffer [odb::dbInst_create $block $master scan_en_buffer_$count]
    set net [odb::dbNet_create $block scan_en_leaf_$count]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    ccc_move_group $group $net $buffer
    incr count
  }
  ccc_sweep_ties
  set empty {}
  foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
      lappend empty $net
    }
  }
  foreach net $empty {
    odb::dbNet_destroy $net
  }
  puts "scan: [llength $sinks] scan enable pins behind $count buffers"
}

# SCAN OUTPUTS
# The RTL ties each scan_out low. The chain end replaces the tie, at the
# input of the port buffer where placement has added one. Where it has not,
# a buffer of our own goes between the chain end and the port, so that no
# port meets a flop directly.
proc ccc_scan_drive_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $net
        return
      }
    }
    $bterm disconnect
  }
  regexp {\[([0-9]+)\]} $port -> index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  set output [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $bterm connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
}

proc ccc_sweep_ties {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIELO|TIEHI|BUF)} $master]} continue
      if {[$inst isDoNotTouch]} continue
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}
