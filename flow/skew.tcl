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
# gate, launch
proc ccc_skew_launch_slack {inst_name master} {
  if {[string match ICG* $master]} {
    set flops [ccc_skew_gated_flops $inst_name]
  } else {
    set flops [list $inst_name]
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
      ccc_skew_delay_cell [sta::sta_to_db_inst [get_cells $inst_name]] $cell
      incr moved
      incr added
      if {[ccc_skew_launch_slack $inst_name $master] < $margin} {
        dict set skipped $inst_name 1
      }
    }
    puts "skew: pass $pass, $moved delay cells"
    if {!$moved} break
  }
  return $added
}
