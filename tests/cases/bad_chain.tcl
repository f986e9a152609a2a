source [file join [file dirname [info script]] netlist.tcl]
lassign $argv input scan_def output

# CHAIN 3 IN STITCH ORDER
set chain {}
set inside 0
foreach line [split [read_text $scan_def] "\n"] {
  if {[string match {*START PIN scan_in\[3\]*} $line]} {
    set inside 1
  } elseif {$inside && [string match {*STOP PIN*} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(\S+) \( IN SI \)} $line -> name]} {
    lappend chain [string map [list \\ ""] $name]
  }
}
if {[llength $chain] <= 200} {
  error "chain 3 has [llength $chain] flops in $scan_def, 201 needed"
}

# SWAP TWO SCAN INPUTS
# Flop 100 takes the scan input of flop 200 and the other way round, so the
# chain runs from flop 99 straight to flop 200 and flops 100 to 199 form a
# loop off the chain. The chain file still gives the old length.
set first [lindex $chain 100]
set second [lindex $chain 200]
set text [read_text $input]
set first_net [connection $text "$first " SI]
set second_net [connection $text "$second " SI]
set text [connect $text "$first " SI $second_net]
set text [connect $text "$second " SI $first_net]
write_text $output $text
puts "chain 3: SI of flop 100 ($first, $first_net) and flop 200 ($second, $second_net) swapped"
