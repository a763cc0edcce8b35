# Bad input for the strict antenna check: one sg13g2_inv_1 from the kit's cell GDS with a 300 um
# Metal1 strip on its input A and no diode, so that the gate of A carries a Metal1 antenna ratio
# of several hundred, over the kit's limit of 200. Parameters (klayout -rd): output.
import os
import pya

kit_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                       "sg13g2_stdcell.gds")
layout = pya.Layout()
layout.read(kit_gds)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_bad")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans()))
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# the A pin box of sg13g2_inv_1 spans x 0.31 to 0.625 um and y 1.52 to 1.85 um; the strip ends on it
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.DBox(-300.0, 1.52, 0.5, 1.85))
layout.write(output)
print(f"wrote {output}: antenna_bad with a Metal1 strip of {300.5 * 0.33:.1f} um2 on sg13g2_inv_1 A")
