# After the tree: propagated clocks and port budgets from the built tree, then setup and hold repair
# The constraints are read again with ::clock_tree_built set, so that every clock is propagated and the fabric
# ports' budgets start from the mean arrival of fab_clk at its registers. Repair covers the slow and fast corners;
# hold at the fast corner includes the AFE inputs, timed against the clock at the pin, and the SRAM inputs.
source $::env(FLOW_DIR)/scripts/fab_macro_clock.tcl
source $::env(FLOW_DIR)/scripts/macro_clock_split.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/purcell_edp_flow.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
