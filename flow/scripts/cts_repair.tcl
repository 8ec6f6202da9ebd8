# One repair pass after the tree, at one corner in one mode
# With both corners loaded, the core clock's latency mixes them (slow data against a fast strobe) and repair chases
# hold misses that sign-off, one corner at a time, does not see. Each pass here loads one corner and one mode.
# Environment: IN_DB, OUT_DB, CORNER (slow or fast), SDC, REPAIR (hold or setup), LIB_FILES_CORNER, DONT_USE_CELLS

foreach lib $::env(LIB_FILES_CORNER) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "cts_repair: $::env(CORNER) corner, [file tail $::env(SDC)], $::env(REPAIR)"
report_worst_slack -max
report_worst_slack -min

if {$::env(REPAIR) eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing -setup -repair_tns 100 -verbose
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(OUT_DB)
