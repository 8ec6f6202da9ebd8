# Purcell-EDP, mode shift: every scan flop runs on scan_clk
set edp_mode shift
source [file join [expr {[info exists ::env(FLOW_DIR)] ? "$::env(FLOW_DIR)/sdc" : [file dirname [info script]]}] purcell_edp.tcl]
