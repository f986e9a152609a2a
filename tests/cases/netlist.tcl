proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Start and end of the one instance whose name begins with prefix and which
# has the pin. Tie cells that the flow names after a flop are left out that
# way. OpenROAD writes one instance per statement, ending in ");", and an
# escaped name ends at a space.
proc instance_span {text prefix pin} {
  set found {}
  foreach marker [list " \\$prefix" " $prefix"] {
    set start [string first $marker $text]
    while {$start >= 0} {
      set end [expr {[string first ");" $text $start] + 1}]
      if {[string first ".$pin\(" [string range $text $start $end]] >= 0} {
        lappend found [list $start $end]
      }
      set start [string first $marker $text [expr {$start + 1}]]
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances named $prefix* with a pin $pin, 1 expected"
  }
  return [lindex $found 0]
}

proc connection {text prefix pin} {
  lassign [instance_span $text $prefix $pin] start end
  regexp "\\.$pin\\((\[^()\]*)\\)" [string range $text $start $end] -> net
  return $net
}

proc connect {text prefix pin net} {
  lassign [instance_span $text $prefix $pin] start end
  set statement [string range $text $start $end]
  regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($net\)" statement
  return [string replace $text $start $end $statement]
}
