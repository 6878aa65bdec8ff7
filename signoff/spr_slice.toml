include = "signoff/spr_slice.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[power]
workload = "test=workload"
