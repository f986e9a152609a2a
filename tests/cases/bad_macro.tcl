read_db $::env(PROBE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK 3 OFF THE SOUTH EDGE
# The macro keeps its orientation and x position and is lifted by 10 um. A
# fixed instance cannot be moved, so it is released and fixed again.
set macro [$block findInst u_bank_ram_3.u_mem]
if {$macro eq "NULL"} {
  error "no instance u_bank_ram_3.u_mem"
}
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 10 * $dbu}]
$macro setPlacementStatus $status

puts "[$macro getName] lifted from y [format %.3f [expr {$y / double($dbu)}]] to [format %.3f [expr {[[$macro getBBox] yMin] / double($dbu)}]] um, [$macro getOrient], $status"
write_db $::env(PROBE_OUTPUT)
