# Slew, capacitance and fanout on global-route parasitics
# The record FIFO's pin nets detour round the north inner row, which placement parasitics do not see; timing
# repair stays with the one-corner passes, so only repair_design runs here.
# The flow's antenna diodes changed nets outside the incremental router, which stops the estimator with EST-0104,
# so those nets are routed again first.
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# Margins: sign-off scales the extracted capacitance by 1.12 at the slow corner, which these estimates do not, and
# routed long nets came out above their global-route estimates (route-4: 43 capacitance pins over 300 fF at the slow
# corner after routing, where this step had found 8)
repair_design -slew_margin 25 -cap_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
