# Purcell-EDP, mode hr: the core runs on adc_hr
set edp_mode hr
source [file join [expr {[info exists ::env(FLOW_DIR)] ? "$::env(FLOW_DIR)/sdc" : [file dirname [info script]]}] purcell_edp.tcl]
