lassign $argv rtl output file register

# RTL COPY
file mkdir $output
foreach path [glob -directory $rtl *.v] {
  file copy -force $path $output
}
set path [file join $output $file]
set handle [open $path]
set lines [split [read $handle] "\n"]
close $handle

# RESET ASSIGNMENT TO A HOLD
# A reset branch is the statement after "if (!rst_n)", or its begin-end
# block. A hold keeps the code valid, and the register keeps its unknown
# power-up value.
set edited {}
set changed 0
set branch none
foreach line $lines {
  if {$branch ne "none" && [regexp "^(\\s*)$register <= \[^;\]+;\\s*\$" $line -> indent]} {
    set line "$indent$register <= $register;"
    incr changed
  }
  if {$branch eq "statement"} {
    set branch none
  } elseif {$branch eq "block" && [regexp {^\s*end\M} $line]} {
    set branch none
  }
  if {[regexp {if \(!rst_n\)\s*(begin)?\s*$} $line -> begin]} {
    set branch [expr {$begin eq "" ? "statement" : "block"}]
  }
  lappend edited $line
}
if {$changed != 1} {
  error "$changed reset assignments of $register in $file, 1 expected"
}
set handle [open $path w]
puts -nonewline $handle [join $edited "\n"]
close $handle
puts "$file: reset of $register removed"
