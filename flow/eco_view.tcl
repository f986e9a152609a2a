# ECO TIMING VIEW AND TARGETED MOVES
# Sourced by eco.tcl in a session that has loaded a routed database with
# both corners. The procedures here read the view and make the moves that
# repair_timing does not: port registers' clocks, clock pins' slew and
# data slew.

# The view: one extraction for both corners, the flow SDC with the port
# budgets measured on the extracted tree, and the SRAM clock pins' setup
# uncertainty put back. The flow SDC gives those pins 18 ps of hold
# uncertainty; OpenSTA keeps one uncertainty entry per pin, so the entry
# left the pins with no setup uncertainty, and every flow stage timed the
# SRAM inputs 32 ps short of sign-off (r17's ECO round, runs/r18_eco.rst).
proc ccc_eco_view {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(CCC_FLOW_SDC)
  set period [get_property [get_clocks clk] period]
  set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
  set_clock_uncertainty -setup [expr {0.03 * $period}] $sram_clocks
  puts "eco: setup uncertainty [expr {0.03 * $period}] ps put back on [llength $sram_clocks] SRAM clock pins"
}

# Pins over a slew limit at either corner, from the timer's own check:
# {pin {slew limit}}, in ps. The limit is set for the query and put back.
proc ccc_eco_slew_report {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -digits 3 }
  set_max_transition 300 [current_design]
  set found {}
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      if {![dict exists $found $pin] || [lindex [dict get $found $pin] 0] < $slew} {
        dict set found $pin [list $slew $limit]
      }
      incr rows
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed slew line: $line"
    }
  }
  return $found
}

# The database's instance and pin of a timer pin name
proc ccc_eco_db_inst {pin_name} {
  return [sta::sta_to_db_inst [[get_pins $pin_name] instance]]
}
proc ccc_eco_db_iterm {pin_name} {
  return [[ccc_eco_db_inst $pin_name] findITerm [lindex [split $pin_name /] end]]
}

# Clock sinks over a slew limit at either corner: {pin {slew limit}}, in
# ps. The timer's check takes no limit of its own for clock paths here
# (set_max_transition -clock_path left r17's lockup latches, 73 ps at the
# slow corner, unreported at 52), so each sink's slew is read directly.
proc ccc_eco_clock_sink_slews {limit} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![ccc_eco_is_clock_sink $name]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict set found $name [list $slew $limit]
    }
  }
  return $found
}

# A clock sink: the clock pin of a register, latch or clock gate
proc ccc_eco_is_clock_sink {pin_name} {
  set cell [get_cells -of_objects [get_pins $pin_name]]
  set master [get_property $cell ref_name]
  return [expr {[string match */CLK $pin_name] && ![regexp {^(BUF|INV|HB|CKINV)} $master]}]
}

# A pin of the clock network: the timer carries a clock through it, or its
# net is a clock net in the database
proc ccc_eco_on_tree {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return 0
  }
  if {[sta::is_clock $pin]} {
    return 1
  }
  set net [[ccc_eco_db_iterm $pin_name] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# Registers that a data port reaches or that reach an output port, by
# their names in the database. Clock
# and reset ports and scan_en are left out; they reach every register.
proc ccc_eco_port_registers {} {
  set skip {clk ring_clk tck rst_n trst_n ring_rst_n scan_en}
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
  return [dict keys $registers]
}

# {instance offset_ps} of clk's port registers, by database name, at the slow corner, from
# the mean of all its registers (the port budgets' measure)
proc ccc_eco_port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [expr {([dict get $corners slow] - $mean) * 1e12}]
  }
  set offsets {}
  foreach inst [ccc_eco_port_registers] {
    if {[dict exists $arrival $inst]} {
      dict set offsets $inst [dict get $arrival $inst]
    }
  }
  return [list [expr {$mean * 1e12}] $arrival $offsets]
}

# What the view finds: setup, hold, slew over the limits (data pins, pins
# of the clock tree other than its sinks, and clock sinks), port registers
# over the limit. It passes with none of them.
proc ccc_eco_findings {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slew [ccc_eco_slew_report 300]
  set data_over 0
  set tree_over 0
  set clock_over [dict size [ccc_eco_clock_sink_slews $::env(CCC_ECO_CLOCK_SLEW)]]
  foreach pin [dict keys $slew] {
    if {[ccc_eco_is_clock_sink $pin]} continue
    if {[ccc_eco_on_tree $pin]} {
      incr tree_over
    } else {
      incr data_over
    }
  }
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  lassign [ccc_eco_port_offsets] mean arrival offsets
  set port_over 0
  set port_worst 0
  dict for {inst offset} $offsets {
    set port_worst [expr {max($port_worst, abs($offset))}]
    if {abs($offset) > $limit} {
      incr port_over
    }
  }
  set passes [expr {$setup >= 0 && $hold >= 0 && !$clock_over && !$data_over && !$tree_over && !$port_over}]
  return [dict create setup [format %.2f $setup] hold [format %.2f $hold] data_slew_pins $data_over \
    tree_slew_pins $tree_over clock_slew_pins $clock_over port_registers [dict size $offsets] port_worst [format %.2f $port_worst] \
    port_over $port_over passes $passes]
}

# The instance that drives a database net, or ""
proc ccc_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A copy of a tree buffer, fed from the buffer's own input net and placed
# at x y (database units), that drives the given pins on a net of its own.
# The new net takes the non-default rule of the net that the buffer drives.
proc ccc_eco_copy_driver {driver iterms x y name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  set rule [[[$driver findITerm Y] getNet] getNonDefaultRule]
  if {$rule ne "NULL"} {
    $copy_net setNonDefaultRule $rule
  }
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round($x)}] [expr {round($y)}]
  $copy setPlacementStatus PLACED
  return $copy
}

# The first cell up a clock net's chain of buffers that is not a buffer
# (a clock gate, the mux, a port): two nets with the same such root carry
# the same clock, gated alike.
proc ccc_eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [ccc_eco_driver $net]
    if {$driver eq ""} {
      return "port:[$net getName]"
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: no root above [$net getName]"
}

# PORT REGISTERS
# A port register further from the mean than the limit less the margin is
# moved to the leaf net, among those with a register within
# CCC_ECO_PORT_RADIUS um, whose registers are clocked nearest the mean.
proc ccc_eco_port_moves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {0.05 * [get_property [get_clocks clk] period] - $::env(CCC_ECO_PORT_MARGIN)}]
  set slew_limit [expr {$::env(CCC_ECO_CLOCK_SLEW) - $::env(CCC_ECO_CLOCK_SLEW_MARGIN)}]
  set radius [expr {$::env(CCC_ECO_PORT_RADIUS) * $dbu}]
  lassign [ccc_eco_port_offsets] mean arrival offsets
  set moves 0
  foreach inst_name [lsort [dict keys $offsets]] {
    set offset [dict get $offsets $inst_name]
    if {abs($offset) <= $limit} continue
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set root [ccc_eco_clock_root $old_net]
    lassign [$inst getLocation] x y
    # Leaf nets of clk's registers near this one whose clock pins keep
    # under the clock slew limit less its margin, each with its nearest
    # register's offset. r18b's pass 1 hung a register on the net above
    # its leaf, and its clock pin read 170 ps of slew after the route.
    set best ""
    set best_offset $offset
    foreach other [$block getInsts] {
      set other_name [$other getName]
      if {![dict exists $arrival $other_name] || $other_name eq $inst_name} continue
      lassign [$other getLocation] ox oy
      if {abs($ox - $x) > $radius || abs($oy - $y) > $radius} continue
      set net [[$other findITerm CLK] getNet]
      if {$net eq $old_net || [ccc_eco_clock_root $net] ne $root} continue
      set other_pin [get_pins -quiet "$other_name/CLK"]
      if {$other_pin eq "" || [get_property $other_pin slew_max] > $slew_limit} continue
      set candidate [dict get $arrival $other_name]
      if {abs($candidate) < abs($best_offset) - 0.001 || (abs(abs($candidate) - abs($best_offset)) <= 0.001 && $best ne "" && [$net getName] < [$best getName])} {
        set best $net
        set best_offset $candidate
      }
    }
    if {$best ne "" && abs($best_offset) <= $limit - 5} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moves
      puts [format "eco: port register %s at %+.1f ps moved from %s to %s (%+.1f ps)" $inst_name $offset [$old_net getName] [$best getName] $best_offset]
      continue
    }
    # Else the register gets a copy of the buffer one level above its leaf
    # beside it, clocked about as that buffer's output is.
    set leaf [ccc_eco_driver $old_net]
    set parent ""
    if {$leaf ne "" && [regexp {^(BUF|HB)} [[$leaf getMaster] getName]]} {
      set parent [ccc_eco_driver [[$leaf findITerm A] getNet]]
    }
    if {$parent ne "" && [regexp {^(BUF|HB)} [[$parent getMaster] getName]]} {
      set times [::clock_arrival::at_vertex [lindex [[get_pins [$parent getName]/Y] vertices] 0] rise]
      if {[dict exists $times clk slow]} {
        set candidate [expr {[dict get $times clk slow] * 1e12 - $mean}]
        if {abs($candidate) < abs($offset) && abs($candidate) <= $limit - 5} {
          set index [incr ::ccc_eco_buffers]
          while {[$block findInst eco_port_copy_$index] ne "NULL"} {
            set index [incr ::ccc_eco_buffers]
          }
          ccc_eco_copy_driver $parent [list $clock_pin] $x $y eco_port_copy_$index
          incr moves
          puts [format "eco: port register %s at %+.1f ps given eco_port_copy_%d, a copy of %s (%+.1f ps at its output)" $inst_name $offset $index [$parent getName] $candidate]
          continue
        }
      }
    }
    puts [format "eco: port register %s at %+.1f ps from the mean: no leaf net or copy within reach" $inst_name $offset]
  }
  return $moves
}

# SLEW
# Pins over the limit less a margin, grouped by net, get one buffer that
# drives them, placed halfway from the driver to their centre. A driver's
# own output pin over the limit puts every load of its net in the group.
# kind clock takes clock sinks over CCC_ECO_CLOCK_SLEW less its margin,
# and kind data every pin off the clock network over 300 ps less
# CCC_ECO_SLEW_MARGIN. On a tree net the buffer is a copy of the net's own
# driver (below).
set ::ccc_eco_buffers 0
# Kinds: clock (clock sinks over the clock slew limit less its margin),
# tree (other pins of the clock network over the data slew limit less
# CCC_ECO_SLEW_MARGIN) and data (every other pin over that limit).
proc ccc_eco_slew_buffers {kind} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$kind eq "clock"} {
    set over [ccc_eco_clock_sink_slews [expr {$::env(CCC_ECO_CLOCK_SLEW) - $::env(CCC_ECO_CLOCK_SLEW_MARGIN)}]]
    set cell $::env(CCC_ECO_CLOCK_BUFFER)
  } elseif {$kind eq "tree"} {
    set over [ccc_eco_slew_report [expr {300 - $::env(CCC_ECO_SLEW_MARGIN)}]]
    set cell $::env(CCC_ECO_CLOCK_BUFFER)
  } else {
    set limit [expr {300 - $::env(CCC_ECO_SLEW_MARGIN)}]
    set over [ccc_eco_slew_report $limit]
    set cell $::env(CCC_ECO_SLEW_BUFFER)
  }
  set by_net {}
  set worst_by_net {}
  foreach pin [lsort [dict keys $over]] {
    if {[ccc_eco_is_clock_sink $pin] != ($kind eq "clock")} continue
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set net_name [get_full_name [get_nets -of_objects $sta_pin]]
    # Pins of the clock network are the tree kind's, which keeps their
    # place in the tree (below). In r18's pass 1 the data step moved a
    # tree buffer, and 11 leaf groups clocked 74 ps earlier once routed,
    # which the view could not see.
    if {($kind eq "data") == [ccc_eco_on_tree $pin]} {
      if {$kind eq "data"} {
        puts [format "eco: data slew at %s (%.1f ps) left to the tree kind: a pin of the clock network" $pin [lindex [dict get $over $pin] 0]]
      }
      continue
    }
    if {[get_property $sta_pin direction] eq "input"} {
      dict set by_net $net_name $pin 1
    } else {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction == input"] {
        dict set by_net $net_name [get_full_name $load] 1
      }
    }
    set slew [lindex [dict get $over $pin] 0]
    if {![dict exists $worst_by_net $net_name] || [dict get $worst_by_net $net_name] < $slew} {
      dict set worst_by_net $net_name $slew
    }
  }
  set added 0
  dict for {net_name pin_set} $by_net {
    set pins [lsort [dict keys $pin_set]]
    set net [[ccc_eco_db_iterm [lindex $pins 0]] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      puts "eco: $kind slew on $net_name left: the net is do-not-touch or missing"
      continue
    }
    set driver [ccc_eco_driver $net]
    if {$driver eq ""} {
      puts "eco: $kind slew on $net_name left: no cell drives it"
      continue
    }
    lassign [$driver getLocation] dx dy
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [[ccc_eco_db_inst $pin] getLocation] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set n [llength $pins]
    # Halfway from the driver to the pins' middle; a tree kind's buffer
    # goes to the middle itself. r23's clknet_4_2__leaf_clk ran from its
    # driver west of two bank macros (x 94 to 127.5 um, M1 to M4 blocked) to
    # 11 leaf buffers in the channel east of them, and its route went round
    # the macros' north ends (about 190 um, 364 ps at SS on every load):
    # halfway lies on a macro.
    if {$kind eq "tree"} {
      set x [expr {$sx / double($n * $dbu)}]
      set y [expr {$sy / double($n * $dbu)}]
    } else {
      set x [expr {($dx + 0.5 * ($sx / $n - $dx)) / double($dbu)}]
      set y [expr {($dy + 0.5 * ($sy / $n - $dy)) / double($dbu)}]
    }
    set index [incr ::ccc_eco_buffers]
    while {[$block findInst "eco_${kind}_slew_$index"] ne "NULL" || [$block findInst "eco_${kind}_copy_$index"] ne "NULL"} {
      set index [incr ::ccc_eco_buffers]
    }
    set worst [dict get $worst_by_net $net_name]
    # A tree net driven by a buffer gets a copy of that buffer, fed from
    # the same net, so the pins keep their place in the tree: a repeater
    # would clock them one buffer later (on r17's pass 1, a repeater on
    # clknet_4_2__leaf_clk took hold from -37.9 to -81.4 ps). Where every
    # load of the net is over, the buffer itself moves there instead, so
    # that no buffer is left driving nothing.
    if {[$net getSigType] eq "CLOCK" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads == $n} {
        $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $driver setPlacementStatus PLACED
        incr added
        puts [format "eco: %s slew on %s: %s (%s) moved for its %d pins (worst %.1f ps) to %.2f %.2f" $kind $net_name \
          [$driver getName] [[$driver getMaster] getName] $n $worst $x $y]
        continue
      }
      set iterms {}
      foreach pin $pins {
        lappend iterms [ccc_eco_db_iterm $pin]
      }
      ccc_eco_copy_driver $driver $iterms [expr {$x * $dbu}] [expr {$y * $dbu}] eco_${kind}_copy_$index
      incr added
      puts [format "eco: %s slew on %s: copy %s of %s (%s) for %d pins (worst %.1f ps) at %.2f %.2f" $kind $net_name \
        eco_${kind}_copy_$index [$driver getName] [[$driver getMaster] getName] $n $worst $x $y]
      continue
    }
    if {[catch {insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location [list $x $y] \
          -buffer_name eco_${kind}_slew_$index -net_name eco_${kind}_slew_net_$index} message]} {
      puts "eco: $kind slew on $net_name left: $message"
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      [[ccc_eco_db_iterm [lindex $pins 0]] getNet] setSigType CLOCK
    }
    incr added
    puts [format "eco: %s slew buffer %s on %s for %d pins (worst %.1f ps) at %.2f %.2f" $kind eco_${kind}_slew_$index $net_name $n $worst $x $y]
  }
  return $added
}
