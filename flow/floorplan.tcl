set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set halo $::env(CCC_MACRO_HALO)

# Macro origins sit on a 2.16 um grid in y, common to the 0.27 um rows and
# the 0.048 um M4 tracks, so every macro pin lies on a track.
set grid_y 2.16

proc ccc_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Macros go on the site grid, rounded east so abutting pairs never overlap.
# The east edge is returned for the next macro of the row.
proc ccc_place_macro {inst x y orient origin} {
  set x [expr {$origin + ceil(($x - $origin) / 0.054 - 1e-6) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getBBox] xMax] / double($dbu)}]
}

# BANK ROW
# C0..C7 and the pending macro stand on the south edge as mirrored pairs.
# Pins are on each macro's west edge in R0, so the west macro of a pair is
# mirrored (MY) and the two pin edges face the channel between them. The
# back edges of neighbouring pairs abut, which leaves no short rows there.
set banks [ccc_macros {u_bank_ram_*}]
set pending [ccc_macros {u_pend_ram*}]
set tags [ccc_macros {u_tag_ram_*}]
if {[llength $banks] != 8 || [llength $pending] != 1 || [llength $tags] != 4} {
  error "floorplan: expected 8 bank, 1 pending and 4 tag macros, found [llength $banks], [llength $pending] and [llength $tags]"
}

set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set row_macros [concat $banks $pending]
set channel_count 5
set channel [expr {($core_x1 - $core_x0 - [llength $row_macros] * $bank_width) / $channel_count}]
if {$channel < 12.0} {
  error "floorplan: bank channels of [format %.2f $channel] um are too narrow for taps and buffers"
}

set ::ccc_channels {}
set x $core_x0
foreach {west east} $row_macros {
  set channel_x0 [ccc_place_macro $west $x $core_y0 MY $core_x0]
  set x [expr {$channel_x0 + $channel}]
  lappend ::ccc_channels [list $channel_x0 [expr {$east eq "" ? $core_x1 : $x}]]
  if {$east ne ""} {
    set x [ccc_place_macro $east $x $core_y0 R0 $core_x0]
  }
}

# TAG BLOCK
# Two facing pairs in the north-west, above C0 to C3 with the same channels,
# below the band that holds the event port, merger and lookup logic.
set tag_height [expr {[[[lindex $tags 0] getMaster] getHeight] / double($dbu)}]
set tag_y [expr {floor(($core_y1 - $::env(CCC_NORTH_BAND) - $tag_height) / $grid_y) * $grid_y}]
set x $core_x0
foreach {west east} $tags {
  set x [ccc_place_macro $west $x $tag_y MY $core_x0]
  set x [ccc_place_macro $east [expr {$x + $channel}] $tag_y R0 $core_x0]
}

# NORTH EDGE
# The four streams in the transport engine's order, each bus in bit order
# with its valid before and its ready after it.
proc ccc_port_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc ccc_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[\[0-9\]+\\\])?\$" $name]} {
      lappend found [list [ccc_port_index $name] $name]
    }
  }
  set names {}
  foreach item [lsort -integer -index 0 $found] {
    lappend names [lindex $item 1]
  }
  return $names
}

set north {}
foreach stream {event rate miss fill} {
  lappend north {*}[ccc_ports ${stream}_valid] {*}[ccc_ports ${stream}_data] {*}[ccc_ports ${stream}_ready]
}

set pin_layer M5
set pin_size {0.024 0.384}
set pitch [expr {($core_x1 - $core_x0) / [llength $north]}]
set x [expr {$core_x0 + $pitch / 2}]
foreach name $north {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_y1] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# SOUTH EDGE
# Clocks and resets enter the middle channel, under the centre of the clock
# tree. Ring and TAP ports go to the channels nearest their logic. Each scan
# chain gets a pin pair in the channel nearest its own strip of the die.
set south [lrepeat $channel_count {}]
set scan_count [llength [ccc_ports scan_in]]
for {set chain 0} {$chain < $scan_count} {incr chain} {
  set slot [expr {$chain * $channel_count / $scan_count}]
  lset south $slot [concat [lindex $south $slot] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
lset south 2 [concat [ccc_ports clk] [ccc_ports rst_n] [ccc_ports scan_en] [lindex $south 2]]
lset south 3 [concat [ccc_ports ring_clk] [ccc_ports ring_rst_n] [ccc_ports ring_in] [ccc_ports ring_out] [lindex $south 3]]
lset south 4 [concat [ccc_ports tck] [ccc_ports trst_n] [ccc_ports tms] [ccc_ports tdi] [ccc_ports tdo] [lindex $south 4]]

set die_y0 [expr {[$die yMin] / double($dbu)}]
foreach span $::ccc_channels names $south {
  lassign $span channel_x0 channel_x1
  set usable_x0 [expr {$channel_x0 + $halo + 1.0}]
  set usable_x1 [expr {$channel_x1 - $halo - 1.0}]
  set pitch [expr {($usable_x1 - $usable_x0) / max(1, [llength $names])}]
  set x [expr {$usable_x0 + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_y0] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}

# SCAN FLOPS
source $::env(CCC_FLOW)/scan.tcl
ccc_scan_swap
