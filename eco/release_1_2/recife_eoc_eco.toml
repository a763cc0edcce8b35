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

# the ECO plan (specification, Link test ECO): about 160 cells written by the script and at
# most 90 repair buffers, none of the start cells removed or moved, three sized up in place
# on receive FIFO 3's flat path, and no net routed again beyond the new ones and those that
# the change touched
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

[files]
synth = "$final/synth.v"
def = "$final/final.def"
gds = "$final/final.gds"

[decks]
extra_rules = true

# The link test ECO starts from the routed top of release 1.1. Pins and outline are kept
# because the quadrants' frame and chip assembly place against them; ports because the
# change uses the APB and link ports as they are; placement because every cell of release
# 1.1 stays where it was signed off.
[frozen]
start = "build/recife_eoc/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
