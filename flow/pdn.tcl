set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
ccc_global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP GRID
# Bumps sit at a 50 um pitch, centred on the die and at least 10 um inside
# its edge, VDD and VSS alternating like a checkerboard. Each bump column
# gets a VDD and a VSS strap on M9, 4 um apart centre to centre, and each
# bump row a pair on M8.
set pitch $::env(CCC_BUMP_PITCH)
set strap 1.6
set strap_space 2.4
set pair_offset [expr {($strap + $strap_space) / 2 + $strap / 2}]
set edge 10.0
set columns [expr {int(floor(($die_width - 2 * $edge) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - 2 * $edge) / $pitch)) + 1}]
set ::ccc_bump_x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set ::ccc_bump_y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set m9_offset [expr {$::ccc_bump_x0 - $pair_offset - $core_x0}]
set m8_offset [expr {fmod($::ccc_bump_y0 - $pair_offset - $core_y0, $pitch / 2)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $strap -spacing $strap_space -pitch [expr {$pitch / 2}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap -spacing $strap_space -pitch $pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via arrays at pdngen's default pitch break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs' supply rails run across them on M4. Straps on M5 over each
# macro pick them up and join the core grid's M6.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
set halo $::env(CCC_MACRO_HALO)
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
