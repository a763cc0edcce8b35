include = ["signoff/eoc_quadrant.limits.toml", "signoff/eoc_quadrant.timing.toml"]
design = "designs/eoc_quadrant.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[files]
synth = "build/eoc_quadrant/final/synth.v"
def = "build/eoc_quadrant/final/final.def"
gds = "build/eoc_quadrant/final/final.gds"
