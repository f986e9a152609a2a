# The pins of a net, as instance/pin names in order
proc ccc_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# SNAPSHOT
# Every cell's place and master, and every net's pins, noted before the
# edits, so that only what they touched is legalised and routed again.
proc ccc_edit_snapshot {} {
  set block [ord::get_db_block]
  set ::ccc_edit_cells {}
  foreach inst [$block getInsts] {
    dict set ::ccc_edit_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::ccc_edit_pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::ccc_edit_pins [$net getName] [ccc_net_pins $net]
  }
}

proc ccc_edit_is_new {name} {
  return [expr {![dict exists $::ccc_edit_cells $name]}]
}

# Cells that differ from the snapshot, in the block's order: {inst master
# location} with the master and place noted before, or {inst {} {}} for a
# new cell
proc ccc_edit_changes {} {
  set changes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[ccc_edit_is_new $name]} {
      lappend changes [list $inst {} {}]
      continue
    }
    lassign [dict get $::ccc_edit_cells $name] location master
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    lappend changes [list $inst $master $location]
  }
  return $changes
}

proc ccc_edit_removed {} {
  set block [ord::get_db_block]
  set removed 0
  dict for {name entry} $::ccc_edit_cells {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  return $removed
}

# FILLERS
proc ccc_fillers_near {inst dx dy} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $dx}]
  set x1 [expr {[$box xMax] + $dx}]
  set y0 [expr {[$box yMin] - $dy}]
  set y1 [expr {[$box yMax] + $dy}]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    if {![[$other getMaster] isFiller]} continue
    set b [$other getBBox]
    if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
      lappend found $other
    }
  }
  return $found
}

proc ccc_remove_fillers_near {insts dx dy} {
  set count 0
  foreach inst $insts {
    foreach filler [ccc_fillers_near $inst $dx $dy] {
      odb::dbInst_destroy $filler
      incr count
    }
  }
  return $count
}

# LEGALISATION IN THE FILLERS' GAPS
# Every other placed cell is locked, so the given cells can only take
# sites that fillers held. The fillers within 8 um across and 0.6 um up or
# down of them are taken out first. Where a cell finds no gap (r18b's pass
# 2: a BUFx12 copy and a hold buffer, DPL-0036), the fillers in a wider
# window are taken out too, up to twice. Fillers left under a placed cell
# go, and the gaps are filled again.
proc ccc_edit_legalise {tag cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts "$tag: [ccc_remove_fillers_near $cells [expr {8 * $dbu}] [expr {round(0.6 * $dbu)}]] fillers taken out around [llength $cells] cells"
  set free {}
  foreach inst $cells {
    dict set free $inst 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      dict set held $inst 1
    }
  }
  set windows {{20 1.5} {40 3.0}}
  while {[catch {detailed_placement} message]} {
    if {![llength $windows]} {
      error "$tag: legalisation failed with the widest window: $message"
    }
    lassign [lindex $windows 0] dx dy
    set windows [lrange $windows 1 end]
    set freed 0
    foreach inst $cells {
      foreach filler [ccc_fillers_near $inst [expr {$dx * $dbu}] [expr {round($dy * $dbu)}]] {
        dict unset held $filler
        odb::dbInst_destroy $filler
        incr freed
      }
    }
    puts "$tag: legalisation failed ($message); $freed fillers taken out within $dx um and $dy um of the moved cells"
  }
  foreach inst [dict keys $held] {
    $inst setPlacementStatus PLACED
  }
  puts "$tag: [ccc_remove_fillers_near $cells 0 0] fillers under placed cells taken out"
  filler_placement $::env(FILL_CELLS)
  check_placement
  ccc_global_connect
}

# NETS TO ROUTE AGAIN
# The wires of every net whose pins changed, or that reaches one of the
# given cells, are destroyed.
proc ccc_edit_release {tag cells} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::ccc_edit_pins $name] || [dict get $::ccc_edit_pins $name] ne [ccc_net_pins $net]} {
      dict set touched $name $net
    }
  }
  set clock_nets 0
  dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$tag: [dict size $touched] nets to route again, $clock_nets of them clock nets"
  return [lsort [dict keys $touched]]
}

# The edit database and its SDC, for the route step (eco_route.tcl)
proc ccc_edit_save {out nets} {
  global_route -end_incremental
  set file [open $out/eco_nets.txt w]
  puts $file [join $nets \n]
  close $file
  write_db $out/6_eco_edit.odb
  write_sdc -no_timestamp $out/6_eco_edit.sdc
}
