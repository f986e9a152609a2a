set corner $::env(CCC_HANDOFF_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
set handoff $::env(CCC_HANDOFF)

# DESIGN AND PARASITICS
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set design [[ord::get_db_block] getName]
read_spef $handoff/${design}_max.spef

# CONSTRAINTS
# write_timing_model counts an input's driving cell into the view: the
# clock port's into every arc, a data port's into its setup and hold. The
# func SDC is therefore read without set_driving_cell, so that the chip's
# own drivers are not counted twice.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(CCC_SDC_DIR)/func.sdc

# Checks as sign-off times them
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The arrivals that the SDC asked for keep each net's reduced model, which
# the later set_load does not reach until the parasitics are read again.
read_spef $handoff/${design}_max.spef

# TIMING VIEW
set view $handoff/${design}_$corner.lib
write_sdc -no_timestamp $handoff/${design}_${corner}_model.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# SUPPLY PINS
# write_timing_model gives the supply ports as plain inputs. They become
# pg_pins on a voltage map at the corner's voltage, as in the kit's cells.
set input [open $view]
set text [read $input]
close $input
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;[^\n]*\n} $text line voltage]} {
  error "handoff: no nom_voltage in $view"
}
set voltages ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  append voltages "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {![regsub $pattern $text "\n\\1pg_pin ($name) {\n\\1  pg_type : $pg_type;\n\\1  voltage_name : \"$name\";\n\\1}" text]} {
    error "handoff: no plain pin $name in $view"
  }
}
set at [expr {[string first $line $text] + [string length $line]}]
set text "[string range $text 0 [expr {$at - 1}]]$voltages[string range $text $at end]"
set output [open $view w]
puts -nonewline $output $text
close $output
