# TIMING VIEW OF ONE MODE AT ONE CORNER
# The ECO round's view of a routed database, read the way the sign-off
# modes are constrained: that corner's libraries alone, the database's
# extraction, the mode's committed SDC with the tree built and every clock
# propagated, on-chip variation. One session per mode and corner, since a
# session with several corners mixes their clock latencies. It writes one
# line: mode, corner, worst setup and hold slack, their totals and the
# count of failing endpoints of each (ps). Used for the round's correlation
# with sign-off (runs/r18_eco.rst); it is no sign-off check.
source [file dirname [info script]]/mode_load.tcl

proc ccc_view_failing {delay} {
  set count 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}
set line [list $mode $corner \
  [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] [format %.2f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] [ccc_view_failing max] \
  [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] [format %.2f [expr {[sta::total_negative_slack_cmd min] * 1e12}]] [ccc_view_failing min]]
set file [open $::env(CCC_VIEW_OUT) w]
puts $file [join $line \t]
close $file
puts "view: [join $line { }]"
