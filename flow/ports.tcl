# PORT REGISTERS
# Sign-off holds the clock arrival of every register at a data port within
# 5% of the period of the mean flop arrival, the measure of the port
# budgets. The tree stage can leave a gate's copies far apart: in r20 two
# copies of the merger's input gate clocked 30 event port registers 55 ps
# ahead of the mean, already at the end of the stage, and the ECO round
# found no later leaf within its reach. Each register early by more than the limit
# less CCC_PORT_MARGIN is clocked later by a delay cell, on the gate copy
# above it when every flop behind that copy is early too, else on its own
# clock pin. Late registers are reported only, since a delay cannot move
# them earlier.
source $::env(CCC_FLOW)/eco_view.tcl

# The clock gate that a register's leaf hangs from, through tree buffers
proc ccc_port_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|CLKBUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc ccc_port_balance {cell margin passes} {
  set block [ord::get_db_block]
  set limit [expr {0.05 * [get_property [get_clocks clk] period] - $margin}]
  set gates 0
  set registers 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [ccc_eco_port_offsets] mean arrival offsets
    set targets {}
    dict for {name offset} $offsets {
      if {$offset >= -$limit} continue
      set inst [$block findInst $name]
      set target $inst
      set gate [ccc_port_gate $inst]
      if {$gate ne ""} {
        set all_early 1
        foreach flop [ccc_skew_gated_flops [$gate getName]] {
          set flop_name [[sta::sta_to_db_inst [get_cells $flop]] getName]
          if {![dict exists $arrival $flop_name] || [dict get $arrival $flop_name] >= -$limit} {
            set all_early 0
          }
        }
        if {$all_early} {
          set target $gate
        }
      }
      dict set targets [$target getName] $target
    }
    puts "ports: pass $pass, [dict size $targets] delay cells for registers more than [format %.1f $limit] ps early"
    if {![dict size $targets]} break
    dict for {name target} $targets {
      ccc_skew_delay_cell $target $cell
      if {[string match ICG* [[$target getMaster] getName]]} {
        incr gates
      } else {
        incr registers
      }
    }
    estimate_parasitics -placement
  }
  lassign [ccc_eco_port_offsets] mean arrival offsets
  set early 0
  set late 0
  set worst 0.0
  dict for {name offset} $offsets {
    if {$offset < -$limit} {
      incr early
    }
    if {$offset > $limit} {
      incr late
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  puts [format "clock: %d port register delay cells (%d on gates), worst port register %.1f ps from the mean, %d early and %d late beyond %.1f ps" \
    [expr {$gates + $registers}] $gates $worst $early $late $limit]
}
