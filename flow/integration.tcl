set corner $::env(CCC_INTEGRATION_CORNER)
set database [file join $::env(RESULTS_DIR) $::env(CCC_CHECK_ODB)]
set spef [file join $::env(CCC_SIGNOFF) parasitics $corner.spef]
set output [file join $::env(CCC_INTEGRATION) $corner.tsv]
file delete $output

if {$corner ni {SS TT FF}} {
  error "integration: corner $corner is not one of SS, TT, FF"
}
foreach {what path} [list database $database parasitics $spef] {
  if {![file isfile $path]} {
    error "integration: no $what at $path"
  }
}

# LIBRARIES
set cell_libraries $::env([dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner])
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $cell_libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# The SRAM views are typical only, so the supply voltage is the cells' own
set voltages {}
foreach library $cell_libraries {
  set channel [open $library rb]
  if {[string match *.gz $library]} {
    zlib push gunzip $channel
  }
  set head [read $channel 20000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]} {
    error "integration: no nom_voltage in $library"
  }
  lappend voltages $voltage
}
if {[llength [lsort -unique -real $voltages]] != 1} {
  error "integration: the $corner libraries disagree on the supply ([lsort -unique -real $voltages] V)"
}

# DESIGN, PARASITICS AND CONSTRAINTS
read_db $database
read_spef $spef
set ::clock_tree_built 1
source $::env(CCC_SDC_DIR)/func.sdc

# The SDC's mean arrivals keep each net's reduced model, which set_load
# does not reach until the parasitics are read again.
read_spef $spef

# CLOCK ARRIVALS
# A register's latency is the midpoint of its early and late arrival at
# its active edge, as the SDC's mean arrival counts it, so the derates
# cancel. At a pin behind an inverting tree the fall arrives before the
# rise, and the active edge comes from the source's other edge.
proc active_edge {pin} {
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      return [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  return rise
}

set registers {}
set macro_pins 0
set unclocked 0
set edges {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set name [get_full_name $instance]
  set master [get_property $instance ref_name]
  if {![dict exists $edges $master]} {
    dict set edges $master [active_edge $pin]
  }
  set edge [dict get $edges $master]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    error "integration: [get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  set inverted [expr {[get_property $pin arrival_max_fall] < [get_property $pin arrival_max_rise]}]
  set source_edge [expr {$inverted ^ ($edge eq "fall") ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  set source_time [expr {$source_edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
  set latency [expr {($early + $late) / 2.0 - $source_time}]
  set macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
  incr macro_pins $macro
  dict set registers $name [list [get_property $clock name] $latency $macro]
}
if {![dict size $registers]} {
  error "integration: no clocked register in $database"
}

proc summary {latencies} {
  set sorted [lsort -real $latencies]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [list $count [lindex $sorted 0] $mean [lindex $sorted end]]
}

set table [open $output.new w]
puts $table "corner\t$corner"
puts $table "voltage\t[lindex $voltages 0]"
puts $table "database\t$database"
puts $table "parasitics\t$spef"

# INSERTION DELAY
# Flops and latches apart from the SRAM clock pins, which hang on the same
# tree
set tree {}
dict for {name entry} $registers {
  lassign $entry clock latency macro
  dict lappend tree [list $clock [expr {$macro ? "sram" : "registers"}]] $latency
}
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
  if {![dict exists $tree [list $clock registers]]} {
    error "integration: clock $clock reaches no register"
  }
  foreach kind {registers sram} {
    if {[dict exists $tree [list $clock $kind]]} {
      puts $table [join [list tree $clock $kind {*}[summary [dict get $tree [list $clock $kind]]]] "\t"]
    }
  }
}

# PORT REGISTERS
# The interfaces as the architecture names them. An input's registers are
# those its paths end at, an output's those its paths start from. Resets
# and clocks are left out, and scan_en, held by case analysis, reaches no
# register in func.
set interfaces {
  event {event_*}
  rate  {rate_*}
  miss  {miss_*}
  fill  {fill_*}
  ring  {ring_in* ring_out*}
  TAP   {tms tdi tdo}
  scan  {scan_*}
}
foreach {interface patterns} $interfaces {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "integration: interface $interface: no port matches $pattern"
    }
    lappend ports {*}$matched
  }

  set found {}
  set directions {}
  foreach port $ports {
    set direction [get_property $port direction]
    dict set directions $direction 1
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $registers $name]} {
        dict set found $direction $name 1
      }
    }
  }
  foreach direction [dict keys $directions] {
    if {![dict exists $found $direction]} {
      error "integration: the $direction ports of interface $interface ([join $patterns {, }]) reach no clocked register"
    }
  }

  foreach direction {input output} {
    if {![dict exists $found $direction]} continue
    set groups {}
    set macros {}
    foreach name [dict keys [dict get $found $direction]] {
      lassign [dict get $registers $name] clock latency macro
      dict lappend groups $clock $latency
      dict incr macros $clock $macro
    }
    foreach clock [lsort [dict keys $groups]] {
      puts $table [join [list port $interface $direction $clock {*}[summary [dict get $groups $clock]] [dict get $macros $clock]] "\t"]
    }
  }
}
close $table
file rename -force $output.new $output
puts "integration: $corner at [lindex $voltages 0] V, [dict size $registers] clock pins ($macro_pins SRAM, $unclocked unclocked), written to $output"
