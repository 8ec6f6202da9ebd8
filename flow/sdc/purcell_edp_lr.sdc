# Purcell-EDP, mode lr: the core runs on adc_lr
set edp_mode lr
source [file join [expr {[info exists ::env(FLOW_DIR)] ? "$::env(FLOW_DIR)/sdc" : [file dirname [info script]]}] purcell_edp.tcl]
