set netlist_file [lindex $argv 0]
set wrapper_file [lindex $argv 1]

# RTL BITS THAT SYNTHESIS MAY MERGE
# Each pair samples the same net. Synthesis keeps one flop of each such
# group, and which one depends on the netlist, so an RTL bit without a flop
# of its own is compared with the flop kept for its group.
set merged {
  u_core.u_replay.write_base         u_core.replay_pushed_base
  u_core.u_replay.write_error        u_core.replay_pushed_error
  u_core.u_pending.push_q            u_core.u_table.write_push
  u_core.u_pending.cancel_q          u_core.error_q
  u_core.u_table.write_cancel        u_core.error_q
  u_core.u_pending.taken_slot_q[7]   u_core.u_pending.push_word_q[105]
  u_core.u_table.write_slot[7]       u_core.u_pending.push_word_q[105]
}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend merged u_core.u_pending.taken_slot_q\[$bit\] u_core.u_table.write_slot\[$bit\]
  lappend merged u_core.u_pending.push_word_q\[[expr {98 + $bit}]\] u_core.u_table.write_slot\[$bit\]
}

# NETLIST PORTS AND FLOPS
set channel [open $netlist_file]
set ports {}
set flops [dict create]
set in_top 0
while {[gets $channel line] >= 0} {
  if {[regexp {^module\s+ccc_netlist\M} $line]} {
    set in_top 1
  } elseif {$in_top && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(DFFHQN|DFFASRHQN|SDFH)x\d+_ASAP7_75t_R\s+(\\\S+)} $line -> cell instance]} {
    regsub {\$_.*$} [string range $instance 1 end] {} register
    dict set flops $register $instance
  } elseif {[regexp {^endmodule} $line]} {
    set in_top 0
  }
}
close $channel
if {[llength $ports] == 0 || [dict size $flops] == 0} {
  puts stderr "$netlist_file: no module ccc_netlist with ports and flops"
  exit 1
}

# PAIRS
set pairs {}
dict for {register instance} $flops {
  lappend pairs $register $instance
}
set group_of {}
foreach {first second} $merged {
  set group [concat [expr {[dict exists $group_of $first] ? [dict get $group_of $first] : [list $first]}] \
                    [expr {[dict exists $group_of $second] ? [dict get $group_of $second] : [list $second]}]]
  set group [lsort -unique $group]
  foreach member $group {
    dict set group_of $member $group
  }
}
set done {}
dict for {member group} $group_of {
  if {[dict exists $done $group]} continue
  dict set done $group 1
  set kept ""
  foreach candidate $group {
    if {[dict exists $flops $candidate]} {
      set kept $candidate
      break
    }
  }
  if {$kept eq ""} {
    puts stderr "$netlist_file: no flop for any of [join $group {, }]"
    exit 1
  }
  foreach candidate $group {
    if {![dict exists $flops $candidate]} {
      lappend pairs $candidate [dict get $flops $kept]
    }
  }
}

# WRAPPER
set out [open $wrapper_file w]
puts $out "`timescale 1ns/1ps"
puts $out ""
set declarations {}
foreach port $ports {
  lassign $port direction range name
  lappend declarations "  $direction [expr {$range eq {} ? {} : "$range "}]$name"
}
puts $out "module ccc (\n[join $declarations ",\n"]\n);"
puts $out ""

puts $out "  // DESIGNS"
set rtl_pins {}
set netlist_pins {}
foreach port $ports {
  lassign $port direction range name
  lappend rtl_pins ".$name\($name\)"
  if {$direction eq "output"} {
    puts $out "  wire [expr {$range eq {} ? {} : "$range "}]netlist_$name;"
    lappend netlist_pins ".$name\(netlist_$name\)"
  } else {
    lappend netlist_pins ".$name\($name\)"
  }
}
puts $out ""
puts $out "  ccc_rtl u_rtl (\n    [join $rtl_pins ",\n    "]\n  );"
puts $out ""
puts $out "  ccc_netlist u_netlist (\n    [join $netlist_pins ",\n    "]\n  );"
puts $out ""

puts $out "  // COUNTS"
puts $out "  integer cycles = 0;"
puts $out "  integer register_mismatches = 0;"
puts $out "  integer output_mismatches = 0;"
puts $out "  integer reported = 0;"
puts $out ""
puts $out "  task automatic mismatch(input string kind, input string name);"
puts $out "    if (kind == \"output\")"
puts $out "      output_mismatches = output_mismatches + 1;"
puts $out "    else"
puts $out "      register_mismatches = register_mismatches + 1;"
puts $out "    if (reported < 20)"
puts $out "      \$display(\"LOCKSTEP ERROR %0.3f ns: %s %s differs\", \$realtime, kind, name);"
puts $out "    reported = reported + 1;"
puts $out "  endtask"
puts $out ""

# Comparison starts once every reset has been asserted, since flops with an
# asynchronous reset hold no defined value before it.
puts $out "  // START AFTER THE FIRST RESETS"
puts $out "  reg core_reset_seen = 1'b0;"
puts $out "  reg ring_reset_seen = 1'b0;"
puts $out "  reg tap_reset_seen = 1'b0;"
puts $out "  always @(negedge rst_n) core_reset_seen <= 1'b1;"
puts $out "  always @(negedge ring_rst_n) ring_reset_seen <= 1'b1;"
puts $out "  always @(negedge trst_n) tap_reset_seen <= 1'b1;"
puts $out "  reg live = 1'b0;"
puts $out "  always @(posedge clk)"
puts $out "    if (core_reset_seen && ring_reset_seen && tap_reset_seen && rst_n)"
puts $out "      live <= 1'b1;"
puts $out ""

# Bit k of both vectors is pair k, so the concatenations run backwards.
set rtl_bits {}
set netlist_bits {}
set names {}
set bit 0
foreach {register instance} $pairs {
  lappend rtl_bits "    u_rtl.$register"
  lappend netlist_bits "    u_netlist.$instance .QN"
  lappend names "    register_name\[$bit\] = \"$register\";"
  incr bit
}
set top [expr {$bit - 1}]
puts $out "  // REGISTER BITS"
puts $out "  wire \[$top:0\] rtl_bits = {\n[join [lreverse $rtl_bits] ",\n"]\n  };"
puts $out ""
puts $out "  wire \[$top:0\] netlist_bits = ~{\n[join [lreverse $netlist_bits] ",\n"]\n  };"
puts $out ""
puts $out "  string register_name \[0:$top\];"
puts $out "  initial begin\n[join $names "\n"]\n  end"
puts $out ""

puts $out "  // COMPARISON"
puts $out "  integer entry;"
puts $out "  always @(posedge clk)"
puts $out "    if (live) begin"
puts $out "      cycles = cycles + 1;"
# The flow stitches the scan chains after synthesis, so in a placed netlist
# scan_out is the last flop of each chain while the RTL ties it to 0.
set output_count 0
foreach port $ports {
  lassign $port direction range name
  if {$direction eq "output" && $name ne "scan_out"} {
    puts $out "      if (netlist_$name !== $name) mismatch(\"output\", \"$name\");"
    incr output_count
  }
}
set register_count [expr {[llength $pairs] / 2}]
puts $out "      if (rtl_bits !== netlist_bits)"
puts $out "        for (entry = 0; entry < $register_count; entry = entry + 1)"
puts $out "          if (rtl_bits\[entry\] !== netlist_bits\[entry\])"
puts $out "            mismatch(\"register\", register_name\[entry\]);"
puts $out "    end"
puts $out ""

puts $out "  // VERDICT"
puts $out "  final"
puts $out "    \$display(\"LOCKSTEP %s %0d cycles, $register_count registers and $output_count outputs compared, %0d register and %0d output mismatches\","
puts $out "             (register_mismatches + output_mismatches) == 0 ? \"PASS\" : \"FAIL\", cycles, register_mismatches, output_mismatches);"
puts $out ""
puts $out "endmodule"
close $out
puts "$wrapper_file: $register_count registers and $output_count outputs compared"
