# HOLD ARRIVALS
# Where a route took hold slack: for the worst hold endpoints of one routed
# variant (CCC_HOLD_WORST of them, at the fast corner, in the ECO view of
# its own extraction, flow/eco_view.tcl), the launch clock arrival at the
# start register's clock pin, the data arrival at the endpoint and the
# capture clock arrival at the end register's clock pin, in ps, with the
# last cell of the capture clock path and its delay. With
# CCC_HOLD_PINS (a file of endpoint pins, one a line) the same figures are
# read for those endpoints instead, so that two variants can be set side by
# side (make -C flow hold-arrivals). Each figure is read from the timer's
# own path report; a report without one of them stops the script.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(CCC_HOLD_SDC)
source $::env(CCC_FLOW)/eco_view.tcl
ccc_eco_view $::env(RESULTS_DIR)/6_final.spef

set out [open $::env(CCC_HOLD_OUT) w]
if {[info exists ::env(CCC_HOLD_PINS)] && $::env(CCC_HOLD_PINS) ne ""} {
  set file [open $::env(CCC_HOLD_PINS)]
  set pins [split [string trim [read $file]] \n]
  close $file
} else {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count $::env(CCC_HOLD_WORST) -endpoint_path_count 1 -sort_by_slack] {
    if {[llength $pins] == $::env(CCC_HOLD_WORST)} break
    lappend pins [get_full_name [get_property $path endpoint]]
  }
}
if {[llength $pins] == 0} {
  error "hold_arrivals: no endpoint to read"
}

puts $out [format "%-56s %7s %8s %8s %8s  %s" endpoint slack launch data capture "capture leaf, its delay"]
foreach pin $pins {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes fast -to [get_pins $pin] -format full_clock_expanded -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+)} $text -> start]} {
    error "hold_arrivals: no startpoint in the report to $pin"
  }
  set end_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  # Lines of the path: delay, time, edge, pin (cell)
  set launch ""
  set data ""
  set capture ""
  set leaf ""
  set required_part 0
  foreach line [split $text \n] {
    if {$data eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
      set data $value
      set required_part 1
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+) \(} $line -> delay time name]} continue
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {!$required_part && $inst eq $start && $launch eq ""} {
      set launch $time
    }
    if {$required_part && $inst eq $end_inst && $name ne $pin} {
      set capture $time
    } elseif {$required_part && $capture eq ""} {
      set leaf "$inst [format %.2f $delay]"
    }
  }
  if {$launch eq "" || $data eq "" || $capture eq ""} {
    error "hold_arrivals: the report to $pin lacks a launch, data or capture arrival"
  }
  if {![regexp {\n\s*(-?[0-9.]+)\s+slack \(} $text -> slack]} {
    error "hold_arrivals: no slack in the report to $pin"
  }
  puts $out [format "%-56s %7.2f %8.2f %8.2f %8.2f  %s" $pin $slack $launch $data $capture $leaf]
}
close $out
puts "hold_arrivals: [llength $pins] endpoints written to $::env(CCC_HOLD_OUT)"
