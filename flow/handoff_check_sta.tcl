set handoff $::env(CCC_HANDOFF)
set design $::env(DESIGN_NAME)
set failures 0

proc verdict {name ok figure} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-16s %-6s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
}

proc literal {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# NETLIST
suppress_msg 1212 ;# the kit's timing groups on output ports
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $handoff/$design.v
link_design $design
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
verdict netlist_ports [expr {[dict size $ports] == $::env(CCC_HANDOFF_PORTS)}] "$design.v has [dict size $ports] ports, database $::env(CCC_HANDOFF_PORTS) signal pins"

# TIMING VIEWS
# Each view holds the netlist's ports, bus pins aside. The clock tree's
# latency in the slow view must exceed the fast one's, or both views came
# from one corner.
set latencies {}
foreach corner {ss ff} {
  set file $handoff/${design}_$corner.lib
  if {[catch {read_liberty $file} message]} {
    verdict liberty_$corner 0 $message
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    verdict liberty_$corner 0 "no cell ${design}_$corner/$design in $file"
    continue
  }
  set matched 0
  set wrong {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[dict exists $ports $name]} {
      incr matched
      if {[dict get $ports $name] ne [get_property $pin direction]} {
        lappend wrong $name
      }
    } elseif {![llength [dict filter $ports key "[literal $name]\\\[*"]]} {
      lappend wrong $name
    }
  }
  verdict liberty_$corner [expr {$matched == [dict size $ports] && ![llength $wrong]}] \
    "$matched of [dict size $ports] ports[expr {[llength $wrong] ? ", wrong [lrange $wrong 0 5]" : ""}]"

  set input [open $file]
  set text [read $input]
  close $input
  set start [string first {pin("clk")} $text]
  if {$start >= 0 && [regexp -start $start {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    dict set latencies $corner $latency
  }
}
if {[dict size $latencies] == 2} {
  verdict corners [expr {[dict get $latencies ss] > [dict get $latencies ff]}] "clk tree latency [dict get $latencies ss] ps slow, [dict get $latencies ff] ps fast"
} else {
  verdict corners 0 "clk tree latency found in [dict size $latencies] of 2 views"
}

# PARASITICS
# Only drivers whose net reaches no other pin may stay unannotated (the
# dummy clock loads and the unread fill_data bit).
foreach corner {max min} {
  set file $handoff/${design}_$corner.spef
  if {[catch {read_spef $file} message]} {
    verdict spef_$corner 0 $message
    continue
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  set unannotated 0
  foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr unannotated
    set object [get_pins -quiet [literal $name]]
    if {![llength $object]} {
      set object [get_ports -quiet [literal $name]]
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  verdict spef_$corner [expr {![llength $missing]}] \
    "$unannotated drivers without parasitics, [llength $missing] of them with loads[expr {[llength $missing] ? ": [lrange $missing 0 5]" : ""}]"
}

if {$failures} {
  puts "sta check: $failures failed"
  exit 1
}
puts "sta check: all passed"
