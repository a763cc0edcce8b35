include = ["signoff/recife_eoc.limits.toml", "signoff/recife_eoc.timing.toml"]
design = "designs/recife_eoc.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "eoc_quadrant"
lef = "build/eoc_quadrant/views/eoc_quadrant.lef"
gds = "build/eoc_quadrant/views/eoc_quadrant.gds"
lib = { slow = "build/eoc_quadrant/views/eoc_quadrant_slow.lib", typical = "build/eoc_quadrant/views/eoc_quadrant_typ.lib", fast = "build/eoc_quadrant/views/eoc_quadrant_fast.lib" }

[files]
synth = "build/recife_eoc/final/synth.v"
def = "build/recife_eoc/final/final.def"
gds = "build/recife_eoc/final/final.gds"
