# Purcell-EDP, flow constraints: mode hr with scan_enable left free, and input hold against the pin
# With scan_enable free the chains' scan data paths are timed on the functional trees, so that hold repair covers
# them too; sign-off holds scan_enable by case analysis in hr and lr, and times the chains in mode shift.
set edp_mode hr
set edp_flow 1
source [file join [expr {[info exists ::env(FLOW_DIR)] ? "$::env(FLOW_DIR)/sdc" : [file dirname [info script]]}] purcell_edp.tcl]

# Input hold against the pin
# Mode shift times every input's hold against scan_clk at the pin with no margin from outside, so the flow
# repairs the AFE and fabric inputs against their clocks at the pin in the same way.
set_input_delay -clock adc_hr -min 0.0 $afe_inputs
set_input_delay -clock fab_clk -min 0.0 $fabric_inputs

# Scan clock
# scan_clk reaches only the scan muxes' inputs here, but as a clock it gets a buffered trunk from the south pin.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

