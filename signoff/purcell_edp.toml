include = "signoff/purcell_edp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/purcell_edp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/purcell_edp/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/purcell_edp/base/6_final.gds"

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
