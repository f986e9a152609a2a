# USEFUL SKEW
# A register or clock gate that misses setup is clocked later by a delay
# cell on its own clock pin, one cell at a time, while every path that it
# launches keeps CCC_SKEW_MARGIN of slack. The clock gates of the merger
# window are the case in point: the tree clocks a gate a subtree ahead of
# its flops, and the flops behind most copies launch with 80 to 440 ps to
# spare (r09 at global route). Hold at the delayed pins is left to the
# repair that follows.

# The flops that a gate clocks, through the buffers of its subtree
proc ccc_skew_gated_flops {inst_name} {
  set flops {}
  set pending [get_nets -of_objects [get_pins $inst_name/GCLK]]
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
          lappend flops [get_full_name $cell]
        } elseif {[regexp {^(BUF|CLKBUF|HB)} $master]} {
          lappend next {*}[get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
        }
      }
    }
    set pending $next
  }
  return $flops
}

# Worst setup slack of the paths that a register, or the flops behind a
# gate, launch. A gated flop whose output reaches the gate's own enable is
# left out, since a delay moves both ends of that loop: the window gates'
# first copies hold the count bits of their own entry, which kept them
# from any delay in r15's first tree (-143.5 ps). Its other paths are left
# to the repair that follows.
proc ccc_skew_launch_slack {inst_name master} {
  set flops [list $inst_name]
  if {[string match ICG* $master]} {
    set enable [get_pins $inst_name/ENA]
    set flops {}
    foreach flop [ccc_skew_gated_flops $inst_name] {
      set ends [get_fanout -from [get_pins -quiet [list $flop/QN $flop/Q]] -endpoints_only -flat]
      set loop 0
      foreach end $ends {
        if {$end eq $enable} {
          set loop 1
        }
      }
      if {!$loop} {
        lappend flops $flop
      }
    }
  }
  set worst 1e9
  foreach flop $flops {
    foreach pin [get_pins -quiet [list $flop/QN $flop/Q]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# insert_buffer stops on these clock pins (a crash inside the database),
# so the cell is put in by hand: the pin moves to a new net that the cell
# drives from the old one.
proc ccc_skew_delay_cell {inst cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set index [incr ::ccc_skew_count]
  while {[$block findInst "skew_delay_$index"] ne "NULL" || [$block findNet "skew_net_$index"] ne "NULL"} {
    set index [incr ::ccc_skew_count]
  }
  set delay [odb::dbInst_create $block $master "skew_delay_$index"]
  set delayed [odb::dbNet_create $block "skew_net_$index"]
  $delayed setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $delayed
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

set ::ccc_skew_groups {}
set ::ccc_skew_estimate 1

proc ccc_useful_skew {cell margin passes} {
  set added 0
  set skipped {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set moved 0
    # Path objects do not survive an edit, so the endpoints are taken by name first.
    set names {}
    foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
      lappend names [get_full_name [$end pin]]
    }
    foreach name $names {
      set pin [get_pins $name]
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $skipped $inst_name]} continue
      set master [get_property [get_cells $inst_name] ref_name]
      if {![string match SDFH* $master] && ![string match ICG* $master]} continue
      set clock_pin [get_pins -quiet $inst_name/CLK]
      if {$clock_pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack >= 0} continue
      set launch [ccc_skew_launch_slack $inst_name $master]
      if {$launch < $margin + 20.0} {
        dict set skipped $inst_name 1
        continue
      }
      if {![dict exists $::ccc_skew_groups $inst_name]} {
        dict set ::ccc_skew_groups $inst_name [dict create master $master cells 0 \
          slack_before $slack launch_before $launch arrival_before [ccc_skew_arrival $inst_name]]
      }
      ccc_skew_delay_cell [sta::sta_to_db_inst [get_cells $inst_name]] $cell
      dict with ::ccc_skew_groups $inst_name {
        incr cells
      }
      incr moved
      incr added
      if {[ccc_skew_launch_slack $inst_name $master] < $margin} {
        dict set skipped $inst_name 1
      }
    }
    puts "skew: pass $pass, $moved delay cells"
    if {!$moved} break
    # A routed database keeps its extracted parasitics
    if {$::ccc_skew_estimate} {
      estimate_parasitics -placement
    }
  }
  return $added
}

# Latest clock arrival at a register's clock pin (ps)
proc ccc_skew_arrival {inst_name} {
  if {[info commands ::clock_arrival::at_vertex] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $inst_name/CLK] vertices] 0]
  set latest ""
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    dict for {corner time} $corners {
      set time [expr {$time * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  return $latest
}

# One line for each delayed gate or register, and the worst path that it
# or its gated flops launch afterwards
proc ccc_skew_report {} {
  puts "skew: instance master cells arrival_shift_ps endpoint_slack_before_ps endpoint_slack_after_ps launch_slack_before_ps launch_slack_after_ps"
  dict for {inst_name group} $::ccc_skew_groups {
    dict with group {
      set arrival_after [ccc_skew_arrival $inst_name]
      set shift [expr {$arrival_before ne "" && $arrival_after ne "" ? $arrival_after - $arrival_before : "n/a"}]
      set slack_after [get_property [get_pins $inst_name/[expr {[string match ICG* $master] ? "ENA" : "D"}]] slack_max]
      set launch_after [ccc_skew_launch_slack $inst_name $master]
    }
    puts [format "skew: %-60s %-22s %2d %7s %8.1f %8.1f %8.1f %8.1f" $inst_name $master [dict get $group cells] \
      [expr {$shift eq "n/a" ? $shift : [format %.1f $shift]}] [dict get $group slack_before] $slack_after \
      [dict get $group launch_before] $launch_after]
  }
}
