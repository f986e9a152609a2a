# AREA RECOVERY EDITS
# Sourced at the top level by area.tcl, once the timing view is loaded and
# the edits' snapshot taken (edit_lib.tcl). It reads block, dbu, the margins
# setup_margin and hold_margin (ps), slew_limit (ps), guard (ps) and
# area_prefix, the name prefix of a hold buffer that an undone removal puts
# back. Hold buffers go where their endpoints keep the hold margin without
# them, and buffers and logic cells take the smallest size that keeps the
# setup margin on every path through them. Clock nets, clock gates, flops
# and latches are left alone.

proc ccc_area_cells {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}
proc ccc_area_slack {label} {
  puts [format "area: %-26s setup %8.2f ps  hold %8.2f ps  cells %9.2f um2" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [ccc_area_cells]]
}
# A cell is left alone when any of its signal pins is on a clock net, a
# special net or a do-not-touch net, or when it is do-not-touch itself.
proc ccc_area_free {inst} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || [$net isDoNotTouch]} {
      return 0
    }
  }
  return 1
}

proc ccc_area_pin_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {$value eq "INF" || $value eq "" || $value > 1e6} {
    return 1e6
  }
  return $value
}

# Worst slack over a cell's output pins, and the worst slew at those pins,
# at the pins that they drive, and at the outputs and loads of those cells
# in turn, since a slower edge into a cell also slows the edge out of it.
# The output pin itself counts: on a long net its slew can be the highest,
# as at r18c's place11951/Y (0.2993 ns at sign-off against 0.3 ns), which
# the check read only through its loads.
proc ccc_area_output_pins {name} {
  return [get_pins -quiet $name/* -filter "direction == output"]
}
proc ccc_area_outputs {name kind} {
  set worst 1e6
  foreach pin [ccc_area_output_pins $name] {
    set worst [expr {min($worst, [ccc_area_pin_slack $pin $kind])}]
  }
  return $worst
}
proc ccc_area_slew {name {levels 2}} {
  set worst 0.0
  foreach pin [ccc_area_output_pins $name] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
      if {$levels > 1} {
        set worst [expr {max($worst, [ccc_area_slew [get_full_name [get_cells -of_objects $load]] [expr {$levels - 1}]])}]
      }
    }
  }
  return $worst
}

# The cells that drive a cell's inputs, by name
proc ccc_area_drivers {name} {
  set drivers {}
  foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# HOLD BUFFERS (the first step of ccc_area_recover)
# A hold buffer goes when the hold slack through it, less its own delay at
# the fast corner, keeps the margin and the guard. Its loads move to its
# input net, so the cells that drove it drive them, and their setup slack
# and slew are read after the removal; a failing removal is undone by
# a buffer of the same master at the same place. Buffers are taken in name
# order, each on the timing that the earlier removals left. The resizer's
# remove_buffers stops on the routed database (GRT-0703, merging the two
# nets' global routes), so the nets are joined in the database.
proc ccc_area_delay {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set output [get_property [get_pins $name/Y] arrival_min_$edge]
    set delay [expr {max($delay, $output - $in)}]
  }
  return $delay
}
proc ccc_area_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc ccc_area_family {master_name} {
  if {![regexp {^([A-Z0-9]+?)x([0-9]+[a-z]?)_ASAP7_75t_(L|R|SL)$} $master_name -> function drive flavor]} {
    return ""
  }
  return [list $function $flavor]
}
# THE EDITS
# Run at the top level, so that they read the caller's margins and leave
# their counts there (hold_removed, hold_area, sizes_changed, sizes_area).
proc ccc_area_recover {} {
  uplevel #0 {
    set hold_removed 0
    set hold_undone 0
    set hold_area 0.0
    set hold_names {}
    foreach inst [$block getInsts] {
      if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend hold_names [$inst getName]
      }
    }
    foreach name [lsort -dictionary $hold_names] {
      set inst [$block findInst $name]
      if {![ccc_area_free $inst]} continue
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} continue
      set slack [ccc_area_pin_slack [get_pins $name/Y] min]
      if {$slack - [ccc_area_delay $name] < $hold_margin + $guard} continue
      set drivers [ccc_area_drivers $name]
      set driver_floor {}
      foreach driver $drivers {
        dict set driver_floor $driver [list [expr {min($setup_margin, [ccc_area_outputs $driver max])}] \
          [expr {max($slew_limit, [ccc_area_slew $driver])}]]
      }
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set loads [ccc_area_loads $output_net]
      set load_names {}
      foreach iterm $loads {
        lappend load_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      set failed 0
      foreach load $load_names {
        if {[ccc_area_pin_slack [get_pins $load] min] < $hold_margin} {
          set failed 1
        }
      }
      dict for {driver floor} $driver_floor {
        lassign $floor setup_floor slew_ceiling
        if {[ccc_area_outputs $driver max] < $setup_floor || [ccc_area_slew $driver] > $slew_ceiling} {
          set failed 1
        }
      }
      if {$failed} {
        set buffer [odb::dbInst_create $block $master ${area_prefix}_hold_$hold_undone]
        set net [odb::dbNet_create $block ${area_prefix}_hold_net_$hold_undone]
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $net
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr hold_undone
        continue
      }
      incr hold_removed
      set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts [format "area: %d hold buffers removed (%.2f um2), %d removals undone" $hold_removed $hold_area $hold_undone]
    ccc_area_slack "after hold buffers"

    # SMALLER SIZES
    # Masters of one function differ only in the drive in their name (BUF,
    # AND2, OA211 and so on), and a cell keeps its threshold flavor. The
    # platform's barred sizes stay barred. Each cell tries the smaller masters
    # from the smallest up, and keeps the first with which its outputs keep the
    # setup margin, its outputs and loads the slew limit, and its outputs and
    # the cells that drive it the hold margin or the hold slack they had.
    set families {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        set family [ccc_area_family $name]
        if {$family eq "" || [regexp {x1p|xp} $name]} continue
        dict lappend families $family [list [expr {[$master getWidth] * [$master getHeight]}] $name]
      }
    }
    set sizes_changed 0
    set sizes_area 0.0
    set sized_kinds {}
    set candidates {}
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DLL|DHL|TAP|TIE|CKINV|DECAP|FILL)} $master_name]} continue
      set family [ccc_area_family $master_name]
      if {$family eq "" || ![dict exists $families $family]} continue
      lappend candidates [$inst getName]
    }
    foreach name [lsort -dictionary $candidates] {
      set inst [$block findInst $name]
      if {![ccc_area_free $inst]} continue
      set master [$inst getMaster]
      set area [expr {[$master getWidth] * [$master getHeight]}]
      set smaller {}
      foreach entry [lsort -real -index 0 [dict get $families [ccc_area_family [$master getName]]]] {
        if {[lindex $entry 0] < $area} {
          lappend smaller [lindex $entry 1]
        }
      }
      if {![llength $smaller]} continue
      if {[ccc_area_outputs $name max] < $setup_margin + $guard} continue
      set hold_floor [expr {min($hold_margin, [ccc_area_outputs $name min])}]
      set drivers [ccc_area_drivers $name]
      set driver_floor {}
      foreach driver $drivers {
        dict set driver_floor $driver [expr {min($hold_margin, [ccc_area_outputs $driver min])}]
      }
      set kept ""
      foreach candidate $smaller {
        replace_cell $name $candidate
        set good [expr {[ccc_area_outputs $name max] >= $setup_margin && [ccc_area_slew $name] <= $slew_limit \
          && [ccc_area_outputs $name min] >= $hold_floor}]
        if {$good} {
          dict for {driver floor} $driver_floor {
            if {[ccc_area_outputs $driver min] < $floor} {
              set good 0
            }
          }
        }
        if {$good} {
          set kept $candidate
          break
        }
      }
      if {$kept eq ""} {
        replace_cell $name [$master getName]
        continue
      }
      incr sizes_changed
      set saved [expr {($area - [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]) / double($dbu * $dbu)}]
      set sizes_area [expr {$sizes_area + $saved}]
      dict incr sized_kinds "[lindex [ccc_area_family [$master getName]] 0]"
    }
    puts [format "area: %d cells made smaller (%.2f um2)" $sizes_changed $sizes_area]
    foreach kind [lsort [dict keys $sized_kinds]] {
      puts [format "area: smaller %-10s %6d" $kind [dict get $sized_kinds $kind]]
    }
    ccc_area_slack "after smaller sizes"
  }
}
