read_db $::env(CCC_IMAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc ccc_box {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# A flop, latch or clock gate is any cell with a clock pin.
proc ccc_stops {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc ccc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CD REGISTER
set registers {}
set targets {}
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.up_context\\?\[} [$inst getName]] || ![ccc_stops $inst]} continue
  lappend registers $inst
  dict set targets [[$inst findITerm D] getId] 1
}

# FAN-IN OF THE D PINS
set cone {}
set queue {}
foreach inst $registers {
  lappend queue [[$inst findITerm D] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set driver [ccc_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[dict exists $cone [$inst getId]] || [ccc_stops $inst]} continue
  dict set cone [$inst getId] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
}

# CELLS OF THE SELECT ALONE
# A cell leaves the select when its output reaches a port, any pin other than
# an up_context D pin, or a cell that has already left; repeat until stable.
set changed 1
while {$changed} {
  set changed 0
  dict for {id inst} $cone {
    set shared 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        set shared 1
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm || [$load isOutputSignal]} continue
        if {[dict exists $targets [$load getId]] || [dict exists $cone [[$load getInst] getId]]} continue
        set shared 1
      }
    }
    if {$shared} {
      dict unset cone $id
      set changed 1
    }
  }
}

# FACTS
# The database keeps the netlist's escapes before brackets, which are dropped.
set out [open $::env(CCC_IMAGE_FACTS) w]
puts $out "die [ccc_box [$block getDieArea]]"
puts $out "core [ccc_box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro $name [[$inst getMaster] getName] [ccc_box [$inst getBBox]]"
  } elseif {[dict exists $cone [$inst getId]]} {
    puts $out "select $name [ccc_box [$inst getBBox]]"
  } elseif {![ccc_stops $inst]} {
    continue
  } elseif {[regexp {^u_core\.up_context\[} $name]} {
    puts $out "register $name [ccc_box [$inst getBBox]]"
  } elseif {[regexp {^u_core\.(result_take|g_bank\[\d+\]\.u_buffer\.(entry_take|bank_take_q))} $name]} {
    puts $out "take $name [ccc_box [$inst getBBox]]"
  } elseif {[regexp {^u_core\.g_bank\[(\d+)\]\.u_buffer\.g_entry\[\d+\]\.data\[} $name -> bank]} {
    puts $out "entry$bank $name [ccc_box [$inst getBBox]]"
  }
}
close $out
puts "select cells [dict size $cone], up_context flops [llength $registers]"
