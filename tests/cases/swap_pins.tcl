source [file join [file dirname [info script]] netlist.tcl]
lassign $argv input output first second pin

# SWAP ONE PIN OF TWO INSTANCES
set text [read_text $input]
set first_net [connection $text $first $pin]
set second_net [connection $text $second $pin]
set text [connect $text $first $pin $second_net]
set text [connect $text $second $pin $first_net]
write_text $output $text
puts "$pin of $first ($first_net) and $second ($second_net) swapped"
