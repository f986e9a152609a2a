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
# its edge, VDD and VSS alternating like a checkerboard. A bump pad is taken
# as 16 um square. Each bump column gets three VDD and VSS pairs on M9 at
# an 8 um pair pitch, centred on the bumps, so that two straps of each
# supply lie under every pad, and M8 has a pair every 12.5 um. The drop
# at r06 (one pair a column) was mostly spreading from the pad into M9.
set pitch $::env(CCC_BUMP_PITCH)
set pad 16.0
set strap 1.6
set strap_space 2.4
set pair_pitch 8.0
set pair_count 3
set edge 10.0
set columns [expr {int(floor(($die_width - 2 * $edge) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - 2 * $edge) / $pitch)) + 1}]
set ::ccc_bump_x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set ::ccc_bump_y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set group_width [expr {($pair_count - 1) * $pair_pitch + 2 * $strap + $strap_space}]
set m9_offset [expr {$::ccc_bump_x0 - $group_width / 2 - $core_x0}]
set m8_pitch [expr {$pitch / 4}]
set m8_offset [expr {fmod($::ccc_bump_y0 - ($strap + $strap_space / 2) - $core_y0, $m8_pitch)}]

# Sign-off feeds each supply at its bumps. The points below lie on the M9
# straps of the bump's supply under each pad, three along each strap, and
# are written for signoff/ccc.toml's power.sources.
set sources {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$::ccc_bump_x0 + $column * $pitch}]
    set bump_y [expr {$::ccc_bump_y0 + $row * $pitch}]
    for {set index 0} {$index < 2 * $pair_count} {incr index} {
      set strap_net [expr {$index % 2 ? "VDD" : "VSS"}]
      set strap_x [expr {$bump_x - $group_width / 2 + $strap / 2 + ($index / 2) * $pair_pitch + ($index % 2) * ($strap + $strap_space)}]
      if {$strap_net ne $net || abs($strap_x - $bump_x) > ($pad - $strap) / 2} continue
      foreach step {-6.0 0.0 6.0} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$bump_y + $step}]]
      }
    }
  }
}
set source_file [open $::env(RESULTS_DIR)/ccc_bump_sources.toml w]
foreach net {VDD VSS} {
  puts $source_file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $source_file

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $strap -spacing $strap_space -pitch $m8_pitch -offset $m8_offset
for {set pair 0} {$pair < $pair_count} {incr pair} {
  add_pdn_stripe -grid core -layer M9 -width $strap -spacing $strap_space -pitch $pitch \
    -offset [expr {$m9_offset + $pair * $pair_pitch}]
}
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
