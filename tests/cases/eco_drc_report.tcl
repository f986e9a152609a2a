# A router report whose second marker has lost its bbox line, read by the
# ECO route's marker count (ccc_drc_summary in flow/eco_route.tcl), which
# must refuse a report that it cannot parse whole.
# Usage: openroad -exit -no_init eco_drc_report.tcl, with CCC_PROBE_DIR set.
set dir $::env(CCC_PROBE_DIR)
file mkdir $dir
set report [file join $dir bad_drc.rpt]
set file [open $report w]
puts $file "violation type: Metal Spacing\n\tsrcs: inst:a inst:b\n\tbbox = (1.0000, 1.0000) - (1.1000, 1.1000) on Layer M2"
puts $file "violation type: Metal Spacing\n\tsrcs: inst:a"
close $file

set file [open [file join [file dirname [info script]] .. .. flow eco_route.tcl]]
set text [read $file]
close $file
if {![regexp {proc ccc_drc_summary .*?\n\}\n} $text definition]} {
  puts "ERROR: no ccc_drc_summary in flow/eco_route.tcl"
  exit 2
}
eval $definition
if {[catch {ccc_drc_summary probe $report} message]} {
  puts "ERROR: $message"
  exit 1
}
puts "the report was read without complaint"
exit 0
