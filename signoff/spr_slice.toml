include = "signoff/spr_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/spr_slice/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/spr_slice/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/spr_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spr_slice.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Shift mode runs every data port on clk_core at 40 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_2"
load_ff = 15

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[power]
workload = "test=workload"
