include = ["signoff/recife_eoc.limits.toml", "signoff/recife_eoc.timing.toml"]
design = "designs/recife_eoc.json"
# The top's rule decks run flat over 9.5 mm2 with the four quadrants' GDS (45 minutes in all on
# the layouts of 7bf8ff4); twice the default time-outs keep a loaded machine from ending them.
patience = 2

[vars]
final = "build/recife_eoc/final"
quadrant_views = "build/eoc_quadrant/views"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "eoc_quadrant"
lef = "$quadrant_views/eoc_quadrant.lef"
gds = "$quadrant_views/eoc_quadrant.gds"
lib = { slow = "$quadrant_views/eoc_quadrant_slow.lib", typical = "$quadrant_views/eoc_quadrant_typ.lib", fast = "$quadrant_views/eoc_quadrant_fast.lib" }

# the block's power at the peak workload, the quadrants counted (specification, Clock gating
# and power)
[[goal]]
figure = "power_mw"
max = 125

[files]
synth = "$final/synth.v"
def = "$final/final.def"
gds = "$final/final.gds"

[decks]
# The kit's extra rules run too (33 to 39 minutes on this level). Its density rules are left
# out: no fill is drawn, and without it the quadrant fails the global minimum densities of Metal1
# to TopMetal2. A fill with the kit's filler rules still leaves the quadrant's Metal2 to Metal5
# below 35% (run record "Metal density: a block-level fill trial"); the minima are left to
# chip assembly.
extra_rules = true
