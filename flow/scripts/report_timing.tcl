# Timing of a placed database in one mode at the slow corner, with placement parasitics
# Environment: TIMING_DB (the .odb), TIMING_MODE (hr, lr or shift), FLOW_DIR, PLATFORM_DIR, SLOW_LIB_FILES

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
set edp_mode $::env(TIMING_MODE)
read_sdc $::env(FLOW_DIR)/sdc/purcell_edp_$edp_mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3
