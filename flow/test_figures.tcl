set mode $::env(CCC_TEST_MODE)
set database [file join $::env(RESULTS_DIR) $::env(CCC_CHECK_ODB)]
set spef $::env(CCC_TEST_SPEF)
set output $::env(CCC_TEST_OUT)
file delete $output

if {$mode ni {func shift capture}} {
  error "test-figures: mode $mode is not func, shift or capture"
}
if {![file isfile $database]} {
  error "test-figures: no database at $database"
}
if {$spef ne "none" && ![file isfile $spef]} {
  error "test-figures: no parasitics at $spef"
}

# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# DESIGN, PARASITICS AND CONSTRAINTS
read_db $database
set block [ord::get_db_block]
if {$spef ne "none"} {
  read_spef $spef
}
set ::clock_tree_built 1
source $::env(CCC_SDC_DIR)/$mode.sdc

# The SDC's mean arrivals keep each net's reduced model, which set_load
# does not reach until the parasitics are read again.
if {$spef ne "none"} {
  read_spef $spef
}

set table [open $output.new w]
puts $table "mode\t$mode"
puts $table "database\t$database"
puts $table "parasitics\t$spef"

# CLOCK TREE
# A clock port that still drives a register or clock gate itself has no
# tree, and its mean arrival would be the wire's alone.
foreach clock {clk tck} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[regexp {^(SDF|DFF|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      error "test-figures: $clock drives [[$iterm getInst] getName] without a buffer, so $database has no clock tree"
    }
  }
}

# MEAN CLOCK ARRIVAL
# The same measure as the SDC's at_mean_arrival, over the clock pins of the
# registers that the clock reaches, without clock gates and SRAM clock
# pins. With scan_en held at 1, as in shift, the timer takes no rising edge
# through a clock gate, so the flops behind the gates drop out of the mean
# there.
foreach clock {clk tck} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "test-figures: $clock has arrivals at [dict size $means] corners"
  }
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  set reference [lsort -unique [lmap key [array names ::clock_arrival::chosen $clock,*] {string range $key [string length $clock,] end}]]
  if {[llength $reference] != 1} {
    error "test-figures: the constraints give $clock [llength $reference] reference pins"
  }
  set reference [lindex $reference 0]
  set pin $::clock_arrival::chosen($clock,$reference)
  set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
  set reference_arrival [sta::time_sta_ui [lindex [dict values $rising] 0]]
  set period [get_property [get_clocks $clock] period]
  puts $table [join [list arrival $clock [dict size $pins] [format %.2f $mean] $period [string map {\\ {}} $reference] [format %.2f $reference_arrival]] "\t"]
}

# PORT BUDGETS
# Each TAP and scan port delay as the loaded constraints hold it, read
# back from the timer's own SDC
write_sdc $output.sdc
set channel [open $output.sdc]
set budgets 0
foreach line [split [read $channel] "\n"] {
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> kind delay clock side port]} continue
  if {![regexp {^(scan_in|scan_out)\[[0-9]+\]$|^(tms|tdi|tdo)$} $port]} continue
  puts $table [join [list budget $port $kind $clock $side $delay] "\t"]
  incr budgets
}
close $channel
if {!$budgets} {
  error "test-figures: the $mode constraints set no delay on the TAP and scan ports"
}

if {$mode ne "func"} {
  close $table
  file rename -force $output.new $output
  puts "test-figures: $mode written to $output"
  exit
}

# CLOCK OF EACH REGISTER
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  dict set register_clocks $name [lmap clock [get_property $pin clocks] {get_property $clock name}]
}

# CELLS BY KIND
set scan_cells {}
set lockups {}
set plain {}
set clock_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_cells $inst
  } elseif {[string match DLL* $master]} {
    lappend lockups $inst
  } elseif {[string match ICG* $master]} {
    incr clock_gates
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain $inst
  }
}
if {![llength $scan_cells]} {
  error "test-figures: $database has no scan cell"
}
if {!$clock_gates} {
  error "test-figures: $database has no clock gate"
}
puts $table "chains_planned\t$::env(CCC_SCAN_CHAINS)"
puts $table "scan_cells\t[llength $scan_cells]"
puts $table "lockups\t[llength $lockups]"
puts $table "clock_gates\t$clock_gates"

# SCAN CHAINS
# Each chain is traced from its scan_in port through repair and hold
# buffers to its scan_out port, as for the hand-off table.
proc scan_sinks {net inverted depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list lockup $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A" && $depth < 64} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
        lappend found {*}[scan_sinks $next $flip [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# The clock gate nearest a flop, found back through the tree's buffers and
# inverters, or root for a flop on the ungated tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} break
    if {[llength [$net getBTerms]]} {
      return root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {[string match {*u_ring_clk_mux*} [$driver getName]] || ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return root
    }
    set net [[$driver findITerm A] getNet]
  }
  error "test-figures: the clock of [$inst getName] cannot be traced"
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
if {![llength $chains]} {
  error "test-figures: $database has no scan_in port"
}

set stitched 0
set latched 0
foreach index [lsort -integer $chains] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    error "test-figures: scan_in\[$index\] is not connected"
  }
  set inverted 0
  set flops 0
  set chain_lockups 0
  set ring 0
  set first ""
  while 1 {
    set sinks [scan_sinks $net $inverted 0]
    if {[llength $sinks] != 1} {
      error "test-figures: chain $index splits or ends after $flops scan cells ([llength $sinks] successors)"
    }
    lassign [lindex $sinks 0] kind item inverted
    if {$kind eq "port"} break
    if {$flops + $chain_lockups > [llength $scan_cells] + [llength $lockups]} {
      error "test-figures: chain $index does not end"
    }
    if {$kind eq "lockup"} {
      incr chain_lockups
      set net [[$item findITerm Q] getNet]
      continue
    }
    incr flops
    if {$first eq ""} {
      set first $item
    }
    set last $item
    if {![dict exists $register_clocks [$item getName]]} {
      error "test-figures: chain $index cell [$item getName] has no clocked pin"
    }
    set clocks [dict get $register_clocks [$item getName]]
    if {$clocks eq "ring_clk"} {
      incr ring
    } elseif {$clocks ne "clk"} {
      error "test-figures: chain $index cell [$item getName] is clocked by {$clocks} in func, not by clk or ring_clk"
    }
    set net [[$item findITerm QN] getNet]
    set inverted [expr {!$inverted}]
  }
  if {$item ne "scan_out\[$index\]"} {
    error "test-figures: scan_in\[$index\] reaches $item"
  }
  if {!$flops} {
    error "test-figures: chain $index holds no scan cell"
  }
  incr stitched $flops
  incr latched $chain_lockups
  puts $table [join [list chain $index $flops $chain_lockups $inverted $ring] "\t"]
  foreach {end inst} [list first $first last $last] {
    set gate [clock_gate $inst]
    if {$gate ne "root"} {
      puts $table [join [list gated_end $index $end [string map {\\ {}} [$inst getName]] [string map {\\ {}} $gate]] "\t"]
    }
  }
}
if {$stitched != [llength $scan_cells]} {
  error "test-figures: $stitched of [llength $scan_cells] scan cells are on the chains"
}
if {$latched != [llength $lockups]} {
  error "test-figures: $latched of [llength $lockups] latches are on the chains"
}

# FLOPS OFF THE CHAINS
# Checked against the scan exclusion list of the floorplan settings, then
# grouped. A synchronizer is named by the instance above its stages.
proc excluded {name} {
  foreach pattern $::env(CCC_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach inst $scan_cells {
  if {[excluded [string map {\\ {}} [$inst getName]]]} {
    error "test-figures: scan cell [$inst getName] matches the scan exclusion list"
  }
}
set groups {}
foreach inst $plain {
  set name [string map {\\ {}} [$inst getName]]
  if {![excluded $name]} {
    error "test-figures: [$inst getName] ([[$inst getMaster] getName]) is neither a scan cell nor excluded by name"
  }
  if {[string match u_tap.* $name]} {
    set group tap
  } elseif {[string match *_rst_sync.* $name]} {
    set group reset
  } elseif {[regexp {_sync\.(first|second)_stage} $name]} {
    set group level
  } else {
    error "test-figures: $name is excluded by name but in no group"
  }
  set synchronizer [lindex [regexp -inline {^(.*_sync)\.(first|second)_stage} $name] 1]
  dict lappend groups $group [expr {$synchronizer eq "" ? "-" : $synchronizer}]
}
foreach group {tap reset level} {
  if {![dict exists $groups $group]} {
    error "test-figures: no flop off the chains in group $group"
  }
  set members [dict get $groups $group]
  set names [lsort -unique [lsearch -all -inline -not -exact $members -]]
  puts $table [join [list unscanned $group [llength $members] {*}$names] "\t"]
}

close $table
file rename -force $output.new $output
puts "test-figures: $mode written to $output, [llength $chains] chains of $stitched scan cells, $latched lockup latches"
