# GROUPS BY PLACE
# Members are lists that begin {object x y}. A group is halved across its
# longer side until no part holds more than limit members, and, where span
# is given, no part is wider or taller than span (in the members' units).
proc ccc_split_group {members limit {span 0}} {
  if {[llength $members] < 2} {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span > 0 && max($width, $height) > $span}]
  if {[llength $members] <= $limit && !$wide} {
    return [list $members]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $members]
  set groups [expr {max(2, ([llength $members] + $limit - 1) / $limit)}]
  set half [expr {($groups / 2) * [llength $members] / $groups}]
  return [concat [ccc_split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [ccc_split_group [lrange $sorted $half end] $limit $span]]
}

# The group's pins move to net, and driver is placed at the mean origin of
# their cells.
proc ccc_move_group {group net driver} {
  set sx 0
  set sy 0
  foreach member $group {
    set iterm [lindex $member 0]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  $driver setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
  $driver setPlacementStatus PLACED
}
