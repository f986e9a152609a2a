read_db $::env(PROBE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RATE_VALID TO THE SOUTH EDGE
# The pin keeps its layer, size and x position, so only its edge is wrong.
set pin rate_valid
set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set width [expr {[$box getDX] / double($dbu)}]
set height [expr {[$box getDY] / double($dbu)}]
place_pin -pin_name $pin -layer $layer -location [list $x 0] -pin_size [list $width $height] -force_to_die_boundary

set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
if {[$box yMin] != [[$block getDieArea] yMin]} {
  error "$pin did not move to the south edge"
}
puts "$pin moved to the south edge at x [format %.3f $x] um on $layer"
write_db $::env(PROBE_OUTPUT)
