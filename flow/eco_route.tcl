# ECO ROUND, ROUTE
# One attempt in a process of its own, from the saved edit database
# (eco.tcl). The router's own check runs on the database first, so that
# markers which exist before it routes are told apart from those it makes.
# An attempt that stops in pin access (DRT-1231) names the nets on the
# blocked cells in eco_release.txt and leaves eco_retry; the next attempt
# starts again from the edit database with those nets' wires destroyed too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_edit.odb 6_eco_edit.sdc
set block [ord::get_db_block]
set attempt $::env(CCC_ECO_ATTEMPT)
# Reports and logs are named by pass and attempt
set tag $::env(CCC_ECO_PASS)_$attempt
set release_file $::env(RESULTS_DIR)/eco_release.txt
file delete $::env(RESULTS_DIR)/eco_retry

# Markers of a router report, counted by layer and net class: clock when a
# net of the marker is a clock net, supply when one is VDD or VSS and no
# clock net is, unknown when a named net is not in the block, signal
# otherwise. The names are taken from the text as written, since a Tcl list
# of them would drop the backslashes of bracketed names, which the database
# keeps.
proc ccc_drc_summary {label report} {
  set block [ord::get_db_block]
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set counts {}
  set total 0
  foreach {all type srcs layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
    set class signal
    set supply 0
    set unknown 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $srcs] {
      set bare [string map {\\ {}} $name]
      if {$bare in {VDD VSS}} {
        set supply 1
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet $bare]
      }
      if {$net eq "NULL"} {
        set unknown 1
      } elseif {[$net getSigType] eq "CLOCK"} {
        set class clock
      }
    }
    if {$class ne "clock" && $unknown} {
      set class unknown
    } elseif {$class ne "clock" && $supply} {
      set class supply
    }
    dict incr counts "$layer $class"
    incr total
  }
  set markers [regexp -all {violation type:} $text]
  if {$markers != $total} {
    error "eco: $report has $markers markers, $total of them parsed"
  }
  puts "eco: drc $label: $total markers"
  foreach key [lsort [dict keys $counts]] {
    puts [format "eco: drc %-16s %-6s %-7s %6d" $label {*}$key [dict get $counts $key]]
  }
}

# The nets on each cell whose pin had no access point
proc ccc_pin_access_nets {log_file} {
  set block [ord::get_db_block]
  set file [open $log_file]
  set text [read $file]
  close $file
  set nets {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name in the block"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# SWAPS IN PLACE
# A pass whose edits changed no net (Vt swaps between masters that share
# their layout, eco.tcl) keeps every wire as routed, so it is written
# without a route. r20's pass 2 made 10 such swaps and spent an hour
# drawing the tree's nets again.
set file [open $::env(RESULTS_DIR)/eco_nets.txt]
set edited_nets [string trim [read $file]]
close $file
if {$edited_nets eq "" && ![file exists $release_file]} {
  if {![design_is_routed]} {
    error "eco: pass $::env(CCC_ECO_PASS) changed no net, but the design has unrouted nets"
  }
  puts "eco: pass $::env(CCC_ECO_PASS) changed no net; written without a route"
  ccc_global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
}

# Nets released by earlier attempts
set released {}
if {[file exists $release_file]} {
  set file [open $release_file]
  set released [split [string trim [read $file]] \n]
  close $file
}
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: released net $name is not in the block"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: pass $::env(CCC_ECO_PASS), attempt $attempt, [llength $released] nets released by earlier attempts"

# Nets under the tree's non-default rule (double spacing) keep it and lose
# their wires, so that the router draws them again from their global
# routes, as in the base route. Kept on the old wires (r16's copy), the
# rule left markers between nearly every such net and the rails at its own
# pins; taken off (r17 to r18c), it let rerouted signal wires come to the
# minimum spacing beside the trunks.
set ruled_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  incr ruled_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $ruled_nets nets under a non-default rule to be routed again with it"

if {![grt::have_routes]} {
  error "eco: the edit database holds no global routes"
}
# The router's check of the whole die at once took over 37 GB on r16 and was
# stopped by the kernel, so it runs in tiles of 65 um (its box is in
# database units), and a marker that two tiles report is kept once.
proc ccc_check_drc_tiled {report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {65 * [$block getDbUnitsPerMicron]}]
  set markers {}
  set tiles 0
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
      set tile $report.tile
      drt::check_drc -box [list $x $y [expr {min($x + $step, [$die xMax])}] [expr {min($y + $step, [$die yMax])}]] -output_file $tile
      set file [open $tile]
      set text [read $file]
      close $file
      file delete $tile
      foreach marker [regexp -all -inline {violation type: [^\n]*\n[^\n]*\n[^\n]*\n} $text] {
        dict set markers $marker 1
      }
      if {[regexp -all {violation type:} $text] != [llength [regexp -all -inline {violation type: [^\n]*\n[^\n]*\n[^\n]*\n} $text]]} {
        error "eco: a marker of tile $x $y has an unexpected form"
      }
      incr tiles
    }
  }
  set file [open $report w]
  puts -nonewline $file [join [dict keys $markers] ""]
  close $file
  puts "eco: router check in $tiles tiles"
}
set before_report $::env(REPORTS_DIR)/eco_drc_before_$tag.rpt
ccc_check_drc_tiled $before_report
ccc_drc_summary "before route" $before_report

set route_report $::env(REPORTS_DIR)/eco_route_drc_$tag.rpt
set route_log $::env(LOG_DIR)/eco_route_detail_$tag.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $route_report -drc_report_iter_step 1 -verbose 1} message]
utl::teeFileEnd
foreach report [lsort -dictionary [glob -nocomplain $route_report-*.rpt]] {
  regexp {rpt-(\d+)\.rpt$} $report match iteration
  ccc_drc_summary "iteration $iteration" $report
}
if {$failed} {
  set blocked [ccc_pin_access_nets $route_log]
  if {[string match *DRT-1231* $message] && [llength $blocked]} {
    set file [open $release_file a]
    puts $file [join $blocked \n]
    close $file
    close [open $::env(RESULTS_DIR)/eco_retry w]
    puts "eco: attempt $attempt stopped with DRT-1231; [llength $blocked] nets on the blocked cells released for the next attempt"
  }
  error "eco: detailed route stopped: $message"
}
ccc_drc_summary "after route" $route_report

# ANTENNAS, as the base route repairs them
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $route_report -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

ccc_global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
