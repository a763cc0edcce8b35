include = ["signoff/recife_eoc.limits.toml", "signoff/recife_eoc.timing.toml"]
design = "designs/recife_eoc.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]
