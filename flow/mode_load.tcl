set root $::env(CCC_ROOT)
set corner $::env(CCC_VIEW_CORNER)
set mode $::env(CCC_VIEW_MODE)
set nldm $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# The clock gate's arcs carry a condition, (ENA) + (!ENA * SE), under
# which OpenSTA passes no rising edge once SE or ENA is held at 1, and
# scan shift then leaves every gated register untimed. The sequential
# libraries are read from a run-time copy without that condition, made in
# CCC_VIEW_LIBDIR outside the checkout.
proc ccc_view_seq_lib {source} {
  set copy [file join $::env(CCC_VIEW_LIBDIR) [file tail $source]]
  if {![file exists $copy]} {
    set in [open $source]
    set text [read $in]
    close $in
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
    if {$count == 0} {
      error "view: no clock gate condition in $source"
    }
    file mkdir $::env(CCC_VIEW_LIBDIR)
    set out [open $copy.[pid] w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

suppress_message STA 1212
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
  }
  read_liberty [ccc_view_seq_lib $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram_256x128.lib
read_db $::env(CCC_VIEW_ODB)
read_spef $::env(CCC_VIEW_SPEF)

set ::clock_tree_built 1
set ::env(CCC_SDC_DIR) $root/sdc
source $root/sdc/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
