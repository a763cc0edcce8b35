include = ["signoff/recife_eoc.limits.toml", "signoff/recife_eoc.timing.toml"]
design = "designs/recife_eoc_eco.json"
patience = 2

[vars]
final = "build/recife_eoc_eco/final"
quadrant_views = "build/eoc_quadrant/views"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "eoc_quadrant"
lef = "$quadrant_views/eoc_quadrant.lef"
gds = "$quadrant_views/eoc_quadrant.gds"
lib = { slow = "$quadrant_views/eoc_quadrant_slow.lib", typical = "$quadrant_views/eoc_quadrant_typ.lib", fast = "$quadrant_views/eoc_quadrant_fast.lib" }

[[goal]]
figure = "power_mw"
max = 125

[files]
synth = "$final/synth.v"
def = "$final/final.def"
gds = "$final/final.gds"

[decks]
extra_rules = true
