include = ["signoff/eoc_quadrant.limits.toml", "signoff/eoc_quadrant.timing.toml"]
design = "designs/eoc_quadrant.json"

[vars]
final = "build/eoc_quadrant/final"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[files]
synth = "$final/synth.v"
def = "$final/final.def"
gds = "$final/final.gds"

[decks]
# The kit's extra rules run too (33 to 41 minutes on this block). Its density rules are left
# out: no fill is drawn, and without it the global minimum densities of Metal1 to TopMetal2 fail.
# A fill with the kit's filler rules still leaves Metal2 to Metal5 below 35% (run record
# "Metal density: a block-level fill trial"); the minima are left to chip assembly.
extra_rules = true
