# One mode at one corner, loaded as the mode view loads it, so that the
# slacks are the mode view's
source [file dirname [info script]]/mode_load.tcl
puts [format "table: %s %s worst setup %.2f hold %.2f" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# MASTERS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set masters [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Synthesis may not use these masters, so no cell is sized down to one. The
# HB4xp67 delay cell is allowed, but only for hold, and is no target either.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* HB*}
set targets {}
dict for {name area} $masters {
  set allowed 1
  foreach pattern $barred {
    if {[string match $pattern $name]} {
      set allowed 0
    }
  }
  set cell [get_lib_cells -quiet */$name]
  if {$allowed && [llength $cell] == 1} {
    lappend targets $name
  }
}

# The next smaller allowed master of the same function and threshold voltage
set smaller {}
proc ccc_table_smaller {name} {
  global masters targets smaller
  if {[dict exists $smaller $name]} {
    return [dict get $smaller $name]
  }
  set best {}
  set best_area 0.0
  set area [dict get $masters $name]
  set cell [get_lib_cells -quiet */$name]
  regexp {_ASAP7_75t_[A-Z]+$} $name vt
  if {[llength $cell] == 1 && [info exists vt]} {
    foreach target $targets {
      set target_area [dict get $masters $target]
      if {$target_area < $area && $target_area > $best_area && [string match *$vt $target]
          && [sta::equiv_cells $cell [get_lib_cells */$target]]} {
        set best $target
        set best_area $target_area
      }
    }
  }
  dict set smaller $name [list $best $best_area]
  return [list $best $best_area]
}

# SYNTHESIS MASTERS
# Names are compared without escapes: the netlist writes \a.b[0] and the
# database a.b\[0\].
set synthesized {}
set netlist [open $::env(CCC_TABLE_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $netlist

# KINDS
# By master for the fixed cells, then by the name the repair step gave,
# then by function and drive.
proc ccc_table_kind {name master} {
  global synthesized masters
  switch -glob -- $master {
    TAPCELL* { return tap }
    TIEHI* - TIELO* { return tie }
    SDF* { return "scan flop" }
    DFF* { return flop }
    ICG* { return "clock gate" }
    DLL* { return "lockup latch" }
    CKINV* { return "clock tree" }
  }
  switch -regexp -- $name {
    {^eco_} { return ECO }
    {^(clkbuf|clkload|delaybuf)} { return "clock tree" }
    {^u_ring_clk_mux\.} { return "clock tree" }
    {^hold\d} { return "hold buffer" }
    {^place\d} { return "placement repair" }
    {^wire\d} { return "long-wire repair" }
    {^load_slew\d} { return "load and slew repair" }
    {^(rebuffer|split|clone|gate_clone|sizeup)\d*$} { return "setup repair" }
    {^(input|output)\d} { return "port buffer" }
    {^scan_en_buffer_} { return "scan enable tree" }
    {^scan_(in_|out_)?buffer_} { return "scan buffer" }
    {^skew_delay_} { return "skew delay" }
  }
  set key [string map {\\ {}} $name]
  if {[dict exists $synthesized $key]} {
    set origin [dict get $synthesized $key]
    if {$origin ne $master && [dict exists $masters $origin]
        && [dict get $masters $origin] < [dict get $masters $master]
        && [sta::equiv_cells [get_lib_cells */$origin] [get_lib_cells */$master]]} {
      return "repair upsized"
    }
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return "other buffer"
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  if {[regexp {x(p?[0-9]+(p[0-9]+)?)f?_ASAP7} $master -> drive]} {
    return "logic x$drive"
  }
  return logic
}

# INSTANCES
# One line per standard cell: name, master, kind, area (um2), worst setup
# and hold slack over its pins (ps), its own late and early arc delay and
# worst output slew (ps), the next smaller master that synthesis may use
# and its area, and for a buffer its driver and the load on its input and
# output nets (fF). A slack with no constraint behind it is written as
# unconstrained, never as zero.
proc ccc_table_ps {value} {
  if {$value == Inf} {
    return unconstrained
  }
  return [format %.2f $value]
}

set scene [sta::cmd_scene]
set out [open $::env(CCC_TABLE_OUT) w]
foreach db_inst [$block getInsts] {
  set db_master [$db_inst getMaster]
  if {[$db_master isFiller] || [$db_master isBlock]} {
    continue
  }
  set name [$db_inst getName]
  set master [$db_master getName]
  set kind [ccc_table_kind $name $master]
  set inst [sta::find_instance $name]

  set buffer [regexp {^(BUF|HB)} $master]
  set setup Inf
  set hold Inf
  set slew 0.0
  set load(input) -
  set load(output) -
  foreach pin [get_pins -quiet -of_objects $inst] {
    set direction [get_property $pin direction]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    if {$direction eq "output"} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$buffer && $net ni {"" NULL}} {
      set load($direction) [format %.3f [expr {[$net capacitance $scene max] * 1e15}]]
    }
  }

  # Own arc delays, late and early, worst output edge; none for taps and ties
  set late 0.0
  set early 0.0
  foreach edge [concat {*}[get_timing_edges -of_objects $inst]] {
    if {[get_property [get_property $edge to_pin] direction] eq "output"} {
      set late [expr {max($late, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      set early [expr {max($early, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    }
  }

  lassign [ccc_table_smaller $master] target target_area
  if {$target eq ""} {
    set target -
    set target_area -
  } else {
    set target_area [format %.6f $target_area]
  }

  set driver -
  if {$buffer} {
    set net [[$db_inst findITerm A] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
    }
  }

  puts $out [join [list $name $master $kind [format %.6f [dict get $masters $master]] \
    [ccc_table_ps $setup] [ccc_table_ps $hold] [format %.2f $late] [format %.2f $early] [format %.2f $slew] \
    $target $target_area $driver $load(input) $load(output)] \t]
}
close $out
