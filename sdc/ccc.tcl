source /opt/signoff/sdc.tcl

set ring_on_clk [expr {$ccc_mode in {shift capture flow}}]
set clk_period [expr {$ccc_mode eq "shift" ? 10000.0 : 1066.67}]
set ring_period 4000.0
set tck_period 20000.0
set scan_mode_pin [get_pins u_tap.u_scan_mode_buf.u_buf/Y]
set bist_mode_pin [get_pins u_mbist.u_bist_mode_buf.u_buf/Y]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]

# In scan shift, scan capture and the flow's own timing the test clock mux
# clocks the ring domain from clk, and ring_clk reaches no register.
if {!$ring_on_clk} {
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
  set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Sign-off holds every pin to this 300 ps limit.
set_max_transition 300 [current_design]

# TEST CONTROLS
# Each mode holds the TAP's scan mode, the memory-test collar select and
# scan_en at its own values.
switch $ccc_mode {
  flow {
    # The flow's own SDC leaves scan_en and the collar select free, so repair
    # covers shift and the memory test too. It holds scan mode on, so the
    # ring domain closes at the core period as capture needs, and the ring
    # flops never see both clocks at once through the mux.
    set_case_analysis 1 $scan_mode_pin ;# flow: clk clocks the ring domain
    # Every sign-off mode below holds scan_en constant, so no check times a
    # setup path from it. Left in, those paths led r14's global-route repair
    # (-103.5 ps at a clock gate's SE) and sized the scan enable net for
    # delay. Hold from scan_en stays timed.
    set_false_path -setup -from [get_ports scan_en]
    # Hold at the SRAM inputs lost up to 20 ps from the global-route estimate
    # to sign-off's extraction on r14, where the register branch's clock
    # meets the write data (specification, Timing closure), about twice the
    # loss elsewhere. Their clock pins carry 10 ps more hold uncertainty in
    # the flow's timing, on top of the repair margin that every endpoint gets.
    # A pin's uncertainty replaces its clock's for both checks, so the setup
    # value is set there again.
    set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
    set_clock_uncertainty -setup [expr {0.03 * $clk_period}] $sram_clock_pins
    set_clock_uncertainty -hold 18 $sram_clock_pins
  }
  func {
    set_case_analysis 0 $scan_mode_pin ;# functional mode: test clock mux passes ring_clk
    set_case_analysis 0 $bist_mode_pin ;# functional mode: collars pass the core's SRAM inputs
    set_case_analysis 0 [get_ports scan_en] ;# functional mode: scan flops take D
  }
  shift {
    set_case_analysis 1 $scan_mode_pin ;# scan shift: clk also clocks the ring domain
    set_case_analysis 0 $bist_mode_pin ;# scan shift: collars pass the core's SRAM inputs
    set_case_analysis 1 [get_ports scan_en] ;# scan shift: scan flops take SI
  }
  capture {
    set_case_analysis 1 $scan_mode_pin ;# scan capture: clk also clocks the ring domain
    set_case_analysis 0 $bist_mode_pin ;# scan capture: collars pass the core's SRAM inputs
    set_case_analysis 0 [get_ports scan_en] ;# scan capture: scan flops take D
  }
  mbist {
    set_case_analysis 0 $scan_mode_pin ;# memory test: test clock mux passes ring_clk
    set_case_analysis 1 $bist_mode_pin ;# memory test: collars give the SRAM inputs to the BIST engine
    set_case_analysis 0 [get_ports scan_en] ;# memory test: scan flops take D
  }
}

# STREAM PORTS
# Each budget covers every port of its stream, the ready included, and
# counts from the mean clock arrival at the registers.
proc ccc_stream_budget {delay inputs outputs} {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max $delay [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max $delay [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}
ccc_stream_budget 430 {event_valid event_data[*]} {event_ready}
ccc_stream_budget 480 {rate_ready} {rate_valid rate_data[*]}
ccc_stream_budget 530 {miss_ready} {miss_valid miss_data[*]}
ccc_stream_budget 530 {fill_valid fill_data[*]} {fill_ready}

# REGISTER RING
if {$ring_on_clk} {
  set ring_clock clk
  set ring_delay [expr {0.4 * $clk_period}]
} else {
  set ring_clock ring_clk
  set ring_delay 1600
}
set outside [at_mean_arrival $ring_clock]
set_input_delay {*}$outside -max $ring_delay [get_ports {ring_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$outside -max $ring_delay [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out[*]}]

# TAP
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max [expr {0.4 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max [expr {0.4 * $tck_period}] [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# SCAN
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# Each reset asserts asynchronously and is released through its own
# synchronizer, so the port is bounded to one period of the clock it is
# released on, and has no hold check.
set reset_bounds [list rst_n clk trst_n tck ring_rst_n [expr {$ring_on_clk ? "clk" : "ring_clk"}]]
foreach {port clock} $reset_bounds {
  set bound [get_property [get_clocks $clock] period]
  set_max_delay -ignore_clock_latency $bound -from [get_ports $port] ;# asynchronous reset, released by its synchronizer
  set_false_path -hold -from [get_ports $port] ;# asynchronous reset, no hold relation to any clock
}

# CROSSINGS
# Levels enter the other clock through two-flop synchronizers. The ring
# node holds the address and write data from a ring edge before its request
# rises until the acknowledge falls, and the core holds the read data from
# its access until the next one, which no core reset can bring forward.
# Each held bus is sampled two or more receiving edges after it last
# changed, so one period of the faster clock bounds every crossing, and
# none has a hold check.
set crossing_pairs {clk tck}
if {!$ring_on_clk} {
  lappend crossing_pairs clk ring_clk
}
foreach {first second} $crossing_pairs {
  set bound [expr {min([get_property [get_clocks $first] period], [get_property [get_clocks $second] period])}]
  foreach {from to} [list $first $second $second $first] {
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to] ;# asynchronous crossing into a synchronizer or a held bus
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to] ;# asynchronous crossing, no hold relation
  }
}
