# Purcell-EDP, flow constraints after the clock tree: mode hr with scan_enable left free
# With scan_enable free the chains' scan data paths are timed on the functional trees, so that hold repair covers
# them too; sign-off holds scan_enable by case analysis in hr and lr, and times the chains in mode shift.
set edp_mode hr
set edp_flow 1
source [file join [expr {[info exists ::env(FLOW_DIR)] ? "$::env(FLOW_DIR)/sdc" : [file dirname [info script]]}] purcell_edp.tcl]
