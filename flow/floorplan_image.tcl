# FLOORPLAN FACTS FOR THE PICTURE
# Writes the die, the core, the macros and every port's pin shapes of a
# database, in um, one item a line, for floorplan_image.py.
read_db $::env(CCC_IMAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc ccc_box {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set out [open $::env(CCC_IMAGE_FACTS) w]
puts $out "die [ccc_box [$block getDieArea]]"
puts $out "core [ccc_box [$block getCoreArea]]"
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [$master getName] [ccc_box [$inst getBBox]]"
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [ccc_box $box]"
    }
  }
}
puts $out "cells $cells"
close $out
