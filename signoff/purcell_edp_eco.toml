# Release 1.4: the functional ECO on the base layout's final database
# Run from the root of the patched copy (build/eco/src). Its build/start and build/layout are links to the base
# flow's results and to the ECO's, made by eco/signoff.mk.
include = ["signoff/purcell_edp.limits.toml", "signoff/purcell_edp_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/purcell_edp/eco/1_2_yosys.v"
odb = "build/layout/6_final.odb"
gds = "build/layout/6_final.gds"

# Frozen start and the ECO's own goals
# The edit adds 19 cells (12 nand4, 3 nor4, 3 nor2b and a nand2b) and moves none. It changes 74 nets, 19 of them
# new. Each new cell is placed where every one of its pins has a free Metal2 track, the clock nets' wires are held
# fixed through routing, and every other net keeps its wires. The router may still rip up and route again a signal
# net beside the new cells, and its antenna repair may put a diode on a changed net, which the count of added cells
# leaves out; the goal allows the 74 changed nets and one neighbour for each of the 19 new cells. The check leaves
# fill cells out, so the fill that the new cells displaced needs no except entry.
[frozen]
start = "build/start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_added"
min = 19
max = 19

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 93

# Modes
[[mode]]
name = "hr"
sdc = ["flow/sdc/purcell_edp_hr.sdc"]

[[mode]]
name = "lr"
sdc = ["flow/sdc/purcell_edp_lr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/purcell_edp_shift.sdc"]

# Scan ports in the functional modes: the same 40% budget as in shift, on each chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["hr", "lr"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan, added after synthesis
[[inserted]]
hold = { scan_mode = 0, scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Reset
# In scan mode the reset synchronizers pass rst_n straight through, so here it reaches every flop.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers pass rst_n through to every flop, and the tester holds scan_clk and both ADC clocks still around its edges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["hr", "lr"]
reason = "rst_n asserts asynchronously and is released through a two-flop synchronizer in each of the core, fab_clk and ADC clock domains"

# Clock mux enable chains
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.lr_request", "u_clock_reset.u_hr_enable_sync.data_out", "u_clock_reset.u_lr_enable_sync.data_out"]
to = ["u_clock_reset.u_hr_enable_sync.sync_stage1", "u_clock_reset.u_lr_enable_sync.sync_stage1"]
gated_by = ["u_clock_reset.lr_request"]
reason = "each ADC clock's enable chain turns on only after it has seen the other chain's enable low, and lr_request is the mux select, held until the last switch is complete"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_lr_enable_sync.data_out"]
to = ["u_clock_reset.u_mode_sync.sync_stage1"]
reason = "the mode in effect, taken from the LR enable chain, is synchronized into the core"

# Record FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.write_gray", "u_record_fifo.read_gray"]
reason = "Gray-coded FIFO pointers that change by one bit per write or read, except when a flush clears them while the other side neither reads nor writes"

[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.flush_request_core", "u_record_fifo.flush_acknowledge"]
reason = "four-phase handshake that clears the FIFO pointers in a core-only reset, read side first"

# Register port and core control
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.update_request_toggle", "u_core_control.update_acknowledge_toggle"]
reason = "request and acknowledge toggles of the settings update"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_request_toggle", "u_core_control.core_acknowledge_toggle"]
reason = "request and acknowledge toggles of a template or counter access"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.control_core_reset", "u_register_port.control_observe_enable"]
reason = "CONTROL bits that act in the core, the core-only reset request that the SoC holds until it sees STATUS.core_reset_done, and the observation clock enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.armed", "u_core_control.core_reset_done", "u_input_stage.mode_q"]
reason = "STATUS bits armed, core_reset_done and mode into fab_clk, where synthesis merged the core's mode status flop into the input stage's mode_q"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_register_port.staged_*"]
reason = "staged settings and CONTROL.mode hold still while an update is pending, and the core copies them once the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_address", "u_register_port.core_write", "u_register_port.core_write_data"]
reason = "a core access holds its address, direction and data until the acknowledge toggle returns, and the core takes them once the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.core_read_data"]
reason = "the core sets the read data before it toggles the acknowledge, and the register port loads reg_rdata once the toggle has passed its synchronizer"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where chains 6 and 7 cross from the core tree to the fab_clk tree"

# Power and IR drop on the HR workload, fed at the points of the included power file
# The activity is taken over the sustained traffic alone, which the run prints as two figures. Over the whole run the
# figure would follow the reset, the set-up writes and the drain of the last records, whose length depends on the
# run's rec_ready duty.
[power]
mode = "hr"
workload = "test=hr_workload"
from_ns = "hr_traffic_from_ns"
to_ns = "hr_traffic_to_ns"

# Coverage exclusions
[[coverage.exclude]]
module = "edp_register_port"
text = ["default: local_read_data = '0;", "default: begin"]
reason = "both case statements on setting_field run only for a settings address, which the decode limits to field codes 0 to 5 (the read case sits inside if (address_setting), and the write case is reached when settings_write holds without address_control, which needs address_setting), so the default items for codes 6 and 7 are never taken; those addresses are unmapped, and the registers run reads and writes them"

# Hand-off views
# The abstract is the base layout's (route-10's, equal to route-8's and route-9's). The timing models are the ECO'd
# block's own, kept in views/eco.
[[rebuilt]]
committed = "views/purcell_edp.lef"
built = "build/handoff/purcell_edp.lef"

[[rebuilt]]
committed = "views/eco/purcell_edp_*.lib"
built = "build/handoff/purcell_edp_*.lib"
