source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CCC_CHECK_ODB) 2_floorplan.sdc
set mode [expr {[info exists ::env(CCC_MODE)] ? $::env(CCC_MODE) : "func"}]
read_sdc $::env(CCC_SDC_DIR)/$mode.sdc
estimate_parasitics -placement

# SUMMARY
# Setup is worst at the slow corner and hold at the fast one, so the totals
# over both corners are those corners' figures.
puts "mode $mode, [llength [get_cells *]] instances"
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end

# WORST REGISTER GROUPS
# Endpoints of one register (its bits) count once, so the ten worst groups
# show ten different paths rather than ten bits of one bus.
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1 -format end
set text [sta::redirect_string_end]
set worst {}
set count {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} continue
  regsub -all {\[[0-9]+\]} [regsub {/[A-Z]+$} $pin ""] {[*]} group
  regsub {\$_[A-Z0-9_]+_$} $group "" group
  dict incr count $group
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
}
set ranked {}
dict for {group slack} $worst {
  lappend ranked [list $slack $group [dict get $count $group]]
}
puts "violating endpoints at the slow corner: [tcl::mathop::+ 0 {*}[dict values $count]] in [dict size $worst] register groups"
foreach item [lrange [lsort -real -index 0 $ranked] 0 9] {
  lassign $item slack group endpoints
  puts [format "  %8.1f ps  %5d endpoints  %s" $slack $endpoints $group]
}
