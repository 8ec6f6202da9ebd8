# Clock muxes to their sinks, then the flow's constraints, in which scan_clk is a clock with a trunk of its own
source $::env(FLOW_DIR)/scripts/clock_mux_place.tcl
read_sdc $::env(FLOW_DIR)/sdc/purcell_edp_flow.sdc

# Scan clock input buffer
# The port buffer would drive the whole trunk to both scan muxes, and the tree builder skips a net that already has
# a buffer, so it is taken out and the trunk is built with the trees.
set block [ord::get_db_block]
set scan_clock_buffers {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
    lappend scan_clock_buffers [$inst getName]
  }
}
if {[llength $scan_clock_buffers] > 0} {
  remove_buffers {*}$scan_clock_buffers
}

# Scan enable
# scan_enable reaches every scan flop; placement held it constant, so it is buffered here for fanout and slew.
estimate_parasitics -placement
repair_design
detailed_placement
