read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set design [$block getName]
set handoff $::env(CCC_HANDOFF)
set failures 0

proc verdict {name ok figure} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-16s %-6s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set views [list $design.gds $design.lef ${design}_ss.lib ${design}_ff.lib $design.v ${design}_physical.v \
  ${design}_max.spef ${design}_min.spef ${design}_scan.def ${design}_scan.txt \
  sdc/func.sdc sdc/shift.sdc sdc/capture.sdc sdc/mbist.sdc sdc/ccc.tcl]
set missing {}
foreach view $views {
  if {![file isfile $handoff/$view] || [file size $handoff/$view] == 0} {
    lappend missing $view
  }
}
verdict files [expr {![llength $missing]}] [expr {[llength $missing] ? "missing or empty: $missing" : "[llength $views] views in $handoff"}]

set die [$block getDieArea]
set die_figure "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}

# LEF
# The abstract is read as a library beside the database, and its macro is
# compared with the block.
if {[catch {read_lef $handoff/$design.lef} message]} {
  verdict lef 0 $message
} else {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    verdict lef 0 "no macro $design"
  } else {
    set size "[um [$master getWidth]] x [um [$master getHeight]]"
    set die_size "[um [$die dx]] x [um [$die dy]]"
    verdict lef_size [expr {$size eq $die_size}] "$size um, die $die_size um"

    # Each signal pin has the direction, layer and place of the block's own
    set pins {}
    set supply_layers {}
    foreach mterm [$master getMTerms] {
      set bterm [$block findBTerm [$mterm getName]]
      if {$bterm eq "NULL" || [$bterm getIoType] ne [$mterm getIoType]} {
        lappend pins [$mterm getName]
        continue
      }
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set shapes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        set placed {}
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {[lsort $shapes] ne [lsort $placed]} {
          lappend pins [$mterm getName]
        }
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend supply_layers [$mterm getName] [[$box getTechLayer] getName]
        }
      }
    }
    set count [llength [$master getMTerms]]
    verdict lef_pins [expr {$count == $signal_pins + $supply_pins && ![llength $pins]}] \
      "$count pins, database $signal_pins signal and $supply_pins supply[expr {[llength $pins] ? ", [llength $pins] differ: [lrange $pins 0 5]" : ", all in place"}]"

    set wrong {}
    foreach net {VDD VSS} {
      set layers [expr {[dict exists $supply_layers $net] ? [lsort -unique [dict get $supply_layers $net]] : {}}]
      if {$layers ne {M8 M9}} {
        lappend wrong "$net on {$layers}"
      }
    }
    verdict lef_supply [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "VDD and VSS on M8 and M9"}]

    set obstructions {}
    foreach box [$master getObstructions] {
      lappend obstructions [[$box getTechLayer] getName]
    }
    set obstructions [lsort -dictionary -unique $obstructions]
    verdict lef_obstruct [expr {$obstructions eq {M1 M2 M3 M4 M5 M6 M7}}] "on $obstructions"
  }
}

# GDS
set probe {
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(cell.name, "%.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))
}
if {![info exists ::env(PYTHON_EXE)]} {
  verdict gds 0 "PYTHON_EXE is not set"
} elseif {[catch {exec $::env(PYTHON_EXE) -c $probe $handoff/$design.gds} output]} {
  verdict gds 0 [lindex [split $output "\n"] end]
} else {
  set tops [split [string trim $output] "\n"]
  set top [lindex $tops 0]
  verdict gds_top [expr {[llength $tops] == 1 && [lindex $top 0] eq $design}] "top cells: [join [lmap line $tops {lindex $line 0}] {, }]"
  verdict gds_size [expr {[lrange $top 1 end] eq $die_figure}] "[lrange $top 1 end], die $die_figure"
}

# NETLISTS
# Instances are counted in the text: one line for each, the master and the
# name ahead of an open parenthesis.
proc instances {file} {
  set count 0
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[regexp {^ (\S+) \S+ +\(} $line -> word] && $word ni {wire input output inout assign}} {
      incr count
    }
  }
  close $input
  return $count
}

set all 0
set physical 0
foreach inst [$block getInsts] {
  incr all
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  incr physical [expr {!$signals}]
}
foreach {view expected} [list $design.v [expr {$all - $physical}] ${design}_physical.v $all] {
  if {[file isfile $handoff/$view]} {
    set count [instances $handoff/$view]
    verdict netlist [expr {$count == $expected}] "$view: $count instances, database $expected"
  }
}

# SCAN
if {[file isfile $handoff/${design}_scan.def]} {
  set input [open $handoff/${design}_scan.def]
  set text [read $input]
  close $input
  set scan_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
  set chains [regexp -all -line {^- chain_\d+$} $text]
  set ends [regexp -all -line {^\s+\+ STOP PIN scan_out\[\d+\]$} $text]
  verdict scan_def [expr {$chains == $scan_ports && $ends == $scan_ports}] "$chains chains and $ends ends for $scan_ports scan_in ports"
}

# LIBERTY AND SPEF
# OpenSTA reads each timing view and each SPEF against the netlist.
set ::env(CCC_HANDOFF_PORTS) $signal_pins
set status [catch {exec sta -no_splash -exit $::env(CCC_FLOW)/handoff_check_sta.tcl 2>@1} output]
foreach line [split $output "\n"] {
  if {[regexp {^(\S+)\s+(pass|FAIL)\s+(.*)$} $line -> name result figure]} {
    verdict $name [expr {$result eq "pass"}] $figure
  } elseif {[regexp {^Error} $line]} {
    puts $line
  }
}
if {!($status ? [regexp -line {^sta check: \d+ failed$} $output] : [regexp -line {^sta check: all passed$} $output])} {
  verdict sta 0 "the OpenSTA session stopped before its end"
}

if {$failures} {
  puts "handoff check: $failures failed"
  exit 1
}
puts "handoff check: all passed"
