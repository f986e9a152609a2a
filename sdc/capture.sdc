set ccc_mode capture
source [file join [expr {[info exists ::env(CCC_SDC_DIR)] ? $::env(CCC_SDC_DIR) : "sdc"}] ccc.tcl]
