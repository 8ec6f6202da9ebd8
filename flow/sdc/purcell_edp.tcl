# Purcell-EDP constraints of modes hr, lr and shift; the mode file sets edp_mode
source /opt/signoff/sdc.tcl

set core_root [get_pins u_clock_reset.u_core_scan_mux.u_cell/X]

# Ports by interface
set afe_inputs [get_ports {afe_sample[*] afe_overrange[*] afe_shot_start afe_channel[*]}]
set afe_outputs [get_ports afe_gain_step]
set fabric_inputs [get_ports {rec_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set fabric_outputs [get_ports {rec_valid rec_data[*] rec_last reg_ack reg_rdata[*]}]
# Every chain starts on core flops; chains 6 and 7 end on fab_clk flops behind a lockup latch
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fabric_scan_out [get_ports {scan_out[6] scan_out[7]}]
set shift_inputs [get_ports {afe_sample[*] afe_overrange[*] afe_shot_start afe_channel[*] rec_ready reg_req reg_write reg_addr[*] reg_wdata[*] scan_mode scan_enable scan_in[*]}]
set shift_outputs [get_ports {afe_gain_step rec_valid rec_data[*] rec_last reg_ack reg_rdata[*] scan_out[*]}]

# ADC word clocks, west
create_clock -name adc_hr -period 7.1428 [get_ports adc_hr_clk]
create_clock -name adc_lr -period 10.0 [get_ports adc_lr_clk]
set_clock_uncertainty -setup 0.2143 [get_clocks adc_hr]
set_clock_uncertainty -setup 0.30 [get_clocks adc_lr]

# Fabric clock, east
if {$edp_mode ne "shift"} {
  create_clock -name fab_clk -period 13.333 [get_ports fab_clk]
  set_clock_uncertainty -setup 0.40 [get_clocks fab_clk]
}

# Scan clock, south
if {$edp_mode eq "shift"} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
}

# Core clock at the scan mux output
if {$edp_mode eq "hr"} {
  create_generated_clock -name core -source [get_ports adc_hr_clk] -master_clock adc_hr -divide_by 1 $core_root
  set_clock_uncertainty -setup 0.2143 [get_clocks core]
} elseif {$edp_mode eq "lr"} {
  create_generated_clock -name core -source [get_ports adc_lr_clk] -master_clock adc_lr -divide_by 1 $core_root
  set_clock_uncertainty -setup 0.30 [get_clocks core]
} else {
  create_generated_clock -name core -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 $core_root
  set_clock_uncertainty -setup 1.20 [get_clocks core]
}

# Core clock observation, south
# The port forwards the core clock so that its phases can be timed outside, so its edges are a clock and not data.
create_generated_clock -name scan_clock_observe -source $core_root -master_clock core -divide_by 1 [get_ports scan_clock_observe]

set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode selection
if {$edp_mode eq "shift"} {
  # Shift: scan_mode high puts scan_clk on both trees and bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports scan_mode]
  # Shift: the tester holds scan_enable high for the whole load and unload, so every flop takes its scan data input.
  set_case_analysis 1 [get_ports scan_enable]
} else {
  # Functional modes: scan_mode low selects the ADC clock mux and fab_clk at the tree roots.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional modes: the SoC holds scan_enable low, so the flops' scan data inputs are not read.
  # The flow's own file (edp_flow) leaves it free, so that repair sees the scan data paths.
  if {[info exists edp_flow] && $edp_flow} {
    unset_case_analysis [get_ports scan_enable]
  } else {
    set_case_analysis 0 [get_ports scan_enable]
  }
}
if {$edp_mode eq "hr"} {
  # hr: the LR enable chain has settled low, so its clock gate holds adc_lr off the core tree.
  set_case_analysis 0 [get_pins u_clock_reset.u_lr_clock_gate.u_cell/GATE]
} elseif {$edp_mode eq "lr"} {
  # lr: the HR enable chain has settled low, so its clock gate holds adc_hr off the core tree.
  set_case_analysis 0 [get_pins u_clock_reset.u_hr_clock_gate.u_cell/GATE]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# AFE, west: against the word clock at the pin
if {$edp_mode eq "hr"} {
  set_input_delay -clock adc_hr -max 3.2 $afe_inputs
  set_input_delay -clock adc_hr -min 0.4 $afe_inputs
  set_output_delay -clock adc_hr -max 2.5 $afe_outputs
  set_output_delay -clock adc_hr -min 0.0 $afe_outputs
} elseif {$edp_mode eq "lr"} {
  set_input_delay -clock adc_lr -max 4.5 $afe_inputs
  set_input_delay -clock adc_lr -min 0.4 $afe_inputs
  set_output_delay -clock adc_lr -max 3.5 $afe_outputs
  set_output_delay -clock adc_lr -min 0.0 $afe_outputs
}

# Fabric, east: against the mean clock arrival at the registers
if {$edp_mode ne "shift"} {
  set outside [at_mean_arrival fab_clk]
  set_input_delay {*}$outside -max 6.0 $fabric_inputs
  set_input_delay {*}$outside -min 0.0 $fabric_inputs
  set_output_delay {*}$outside -max 6.7 $fabric_outputs
  set_output_delay {*}$outside -min 0.0 $fabric_outputs
}

# Scan, south, in functional modes: 40% of the period of each chain's clock, against the mean clock arrival
if {$edp_mode ne "shift"} {
  set chain_outside [at_mean_arrival core]
}
if {$edp_mode eq "hr"} {
  set_input_delay {*}$chain_outside -max 2.857 $core_scan_in
  set_input_delay {*}$chain_outside -min 0.0 $core_scan_in
  set_output_delay {*}$chain_outside -max 2.857 $core_scan_out
  set_output_delay {*}$chain_outside -min 0.0 $core_scan_out
} elseif {$edp_mode eq "lr"} {
  set_input_delay {*}$chain_outside -max 4.0 $core_scan_in
  set_input_delay {*}$chain_outside -min 0.0 $core_scan_in
  set_output_delay {*}$chain_outside -max 4.0 $core_scan_out
  set_output_delay {*}$chain_outside -min 0.0 $core_scan_out
}
if {$edp_mode ne "shift"} {
  set_output_delay {*}$outside -max 5.333 $fabric_scan_out
  set_output_delay {*}$outside -min 0.0 $fabric_scan_out
}

# Every port in shift: 40% of the scan period against the pin
if {$edp_mode eq "shift"} {
  set_input_delay -clock scan_clk -max 16.0 $shift_inputs
  set_input_delay -clock scan_clk -min 0.0 $shift_inputs
  set_output_delay -clock scan_clk -max 16.0 $shift_outputs
  set_output_delay -clock scan_clk -min 0.0 $shift_outputs
}

# Reset
# rst_n is asynchronous to every clock; each domain releases it through a synchronizer (bypassed in shift, where the
# tester holds every clock still around its edges): bound the wire, no hold.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to every clock, as above: bound the wire, no hold.
set_false_path -hold -from [get_ports rst_n]

# Crossings between core and fab_clk
# Every crossing ends in a two-flop synchronizer or is held data qualified by one, so only the wire is bounded.
if {$edp_mode ne "shift"} {
  # FIFO write pointer, settings acknowledge, core access answer and status into the fabric side.
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core] -to [get_clocks fab_clk]
  # FIFO read pointer, staged settings and core access requests into the core.
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core]
  if {[info exists edp_flow] && $edp_flow} {
    # Flow only: in mode shift both trees run on scan_clk and these paths are timed for hold, so the flow keeps
    # each crossing's wire at 0.5 ns or more, which covers the offset between the two trees.
    set_min_delay 0.5 -ignore_clock_latency -from [get_clocks core] -to [get_clocks fab_clk]
    # Flow only: the same hold floor on the crossings into the core, for mode shift.
    set_min_delay 0.5 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core]
  } else {
    # FIFO write pointer, settings acknowledge, core access answer and status into the fabric side.
    set_false_path -hold -from [get_clocks core] -to [get_clocks fab_clk]
    # FIFO read pointer, staged settings and core access requests into the core.
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core]
  }
}

# Crossings into the clock mux enable chains
# Mode request from the core and the LR enable into the HR chain, which turns on only after the LR enable has fallen.
set_max_delay 7.0 -ignore_clock_latency -to [get_pins u_clock_reset.u_hr_enable_sync.sync_stage1*/D]
# Mode request from the core and the LR enable into the HR chain, which turns on only after the LR enable has fallen.
set_false_path -hold -to [get_pins u_clock_reset.u_hr_enable_sync.sync_stage1*/D]
# Mode request from the core and the HR enable into the LR chain, which turns on only after the HR enable has fallen.
set_max_delay 7.0 -ignore_clock_latency -to [get_pins u_clock_reset.u_lr_enable_sync.sync_stage1*/D]
# Mode request from the core and the HR enable into the LR chain, which turns on only after the HR enable has fallen.
set_false_path -hold -to [get_pins u_clock_reset.u_lr_enable_sync.sync_stage1*/D]
# LR enable into the core's synchronizer of the mode in effect.
set_max_delay 7.0 -ignore_clock_latency -to [get_pins u_clock_reset.u_mode_sync.sync_stage1*/D]
# LR enable into the core's synchronizer of the mode in effect.
set_false_path -hold -to [get_pins u_clock_reset.u_mode_sync.sync_stage1*/D]
