source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(CCC_FLOW)/scan.tcl

proc area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# AREA AT PLACEMENT
# Synthesized cells, plus the growth of each flop that becomes an SDFH, plus
# taps and the buffering that repair adds before placement ends.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt] && ![ccc_scan_excluded [$inst getName]]} {
    set scan_growth [expr {$scan_growth + [area [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]] - [area $master]}]
  }
}
set growth [expr {[info exists ::env(CCC_PLACE_GROWTH)] ? $::env(CCC_PLACE_GROWTH) : 0.07}]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $growth)}]

# OUTLINE
set utilization 0.54
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area * 3.0 / 4.0)}]
set rows [expr {int(ceil($height / 0.27))}]
set sites [expr {int(ceil($height * 4.0 / 3.0 / 0.054))}]
puts [format "cells %.0f um2, scan growth %.0f um2, taps and repair %.0f%%, placed %.0f um2, macros %.0f um2" $cell_area $scan_growth [expr {100 * $growth}] $placed_area $macro_area]
puts [format "core %.0f um2 at 54%%: CCC_CORE_WIDTH = %.3f, CCC_CORE_HEIGHT = %.2f" $core_area [expr {$sites * 0.054}] [expr {$rows * 0.27}]]
