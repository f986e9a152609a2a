set ccc_mode flow
source [file join [expr {[info exists ::env(CCC_SDC_DIR)] ? $::env(CCC_SDC_DIR) : "sdc"}] ccc.tcl]
