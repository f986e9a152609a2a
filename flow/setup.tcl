# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the power grid. The platform gives them no
# resistance, which stops the drop analysis (PSM-0021), so the extraction
# rules' figures are set here.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01

# KIT CELLS IN WRAPPERS
# The test-control buffers are named by the SDC's case analysis, and buffer
# removal ahead of placement would take them out, so they are do-not-touch.
# Clock gates and the clock mux are never removed by repair, and a
# do-not-touch load pin would stop the buffering of scan_en, so they stay
# free to be resized under their own names.
proc ccc_wrapper_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} continue
    if {![string match {*.u_*} [$inst getName]]} continue
    lappend found $inst
  }
  return $found
}

# A wrapper buffer's input net is held as well while it has few other
# loads: the timing-driven placer's repair otherwise tries to buffer it
# ahead of the held pin and stops (RSZ-3006 on u_tap.scan_level, r03 and
# r12 with the buffer as its only load, r23 with one capture gate beside
# it). Both nets are static test controls.
if {[ord::get_db_block] ne "NULL"} {
  foreach inst [ccc_wrapper_buffers] {
    $inst setDoNotTouch 1
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [llength [$input getITerms]] <= 4 && ![llength [$input getBTerms]]} {
      $input setDoNotTouch 1
    }
  }
}

# Global connection skips do-not-touch cells, so their supplies are joined
# with the flag lifted for a moment.
proc ccc_global_connect {} {
  set held [ccc_wrapper_buffers]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
