# Setup repair of the placed design at the slow corner, mode hr
# Environment: PLACE_DB (in), REPAIRED_DB (out), FLOW_DIR, PLATFORM_DIR, SLOW_LIB_FILES, DONT_USE_CELLS

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACE_DB)
set edp_mode hr
read_sdc $::env(FLOW_DIR)/sdc/purcell_edp_hr.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Slew, capacitance and fanout first, then setup
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Legalize what repair moved or added
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_design_area
write_db $::env(REPAIRED_DB)
