# The database is read without the flow's written SDC, so that only the
# SDC sources under test give the constraints.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CCC_CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures 0

proc verdict {name ok figure} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-24s %-6s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
}

# UNMATCHED CONSTRAINTS
# Object queries are wrapped while the SDCs are read, and every pattern that
# finds nothing is recorded.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word eq "-of_objects"} {
        return [::original_COMMAND {*}$args]
      } elseif {$word eq "-filter"} {
        lappend flags $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::original_COMMAND -quiet {*}$flags $pattern]]} {
        lappend ::unmatched "COMMAND $pattern ([info script])"
      }
    }
    return [::original_COMMAND {*}$args]
  }]
}

read_sdc $::env(CCC_FLOW_SDC)

# UNCONSTRAINED ENDPOINTS
set setup_file $::env(REPORTS_DIR)/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $setup_file
set setup_report [exec cat $setup_file]
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_report -> unconstrained
verdict unconstrained_ends [expr {$unconstrained == 0}] "$unconstrained endpoints without a constraint in the flow SDC"
if {$unconstrained} {
  puts $setup_report
}

foreach mode {func shift capture mbist} {
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(CCC_SDC_DIR)/$mode.sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename ::original_$command $command
}
verdict sdc_matches [expr {![llength $::unmatched]}] [expr {[llength $::unmatched] ? [join $::unmatched "; "] : "every pattern in the flow and mode SDCs matches"}]

# MACRO PLACEMENT
set problems {}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
    lappend problems "[$inst getName] rotated without R90 symmetry"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macro_placement [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros fixed inside the core, no overlap"}]

# SUPPLY PINS
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $open_pins]}] "[llength $open_pins] unconnected [lrange $open_pins 0 4]"

# Before legalisation the cells are off their rows, so only the grid itself
# is checked. A legal placement is checked cell by cell.
set legal [expr {![catch {check_placement}]}]
foreach net {VDD VSS} {
  if {$legal} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
  } else {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  }
  verdict "grid_$net" $ok [expr {$ok ? "grid connected ([expr {$legal ? {every cell} : {straps only, placement not legal yet}}])" : $message}]
}

if {$failures} {
  puts "ci checks: $failures failed"
  exit 1
}
puts "ci checks: all passed"
