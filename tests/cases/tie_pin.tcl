source [file join [file dirname [info script]] netlist.tcl]
lassign $argv input output instance pin value

# TIE ONE PIN
set text [read_text $input]
set old [connection $text $instance $pin]
set text [connect $text $instance $pin $value]
write_text $output $text
puts "$instance $pin: $old replaced by $value"
