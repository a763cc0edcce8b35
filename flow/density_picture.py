import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(def_file)), "..", "..", "scripts"))
sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
import check_floorplan as floorplan

# Fill of every row of the top in 50 um windows side by side, from the floorplan check's own
# count of free sites: grey up to 60%, then green, yellow, orange and red above the bound.
lef = floorplan.Lef(floorplan.LEFS + block_lefs.split())
layout_def = floorplan.Def(def_file)
sizes = {"eoc_quadrant": lef.size["eoc_quadrant"]}
found, cells = floorplan.stretches(layout_def, lef, sizes, 20.0)
origins = {name: x for name, site, x, y, sites, step in layout_def.rows}

classes = [(0.60, 0xd8d8d8), (0.75, 0x60c060), (floorplan.ROW_STRETCH_MAX, 0xe0d040), (0.95, 0xf08020), (9.0, 0xd01010)]
picture_layout = pya.Layout()
picture_layout.dbu = 0.001
top = picture_layout.create_cell("density")
layers = [picture_layout.layer(index + 1, 0) for index in range(len(classes))]
outline = picture_layout.layer(100, 0)
for occupancy, row, start, y, room, row_top in found:
    steps = (start - origins[row]) / floorplan.ROW_WINDOW_UM
    if abs(steps - round(steps)) > 1e-6:
        continue
    layer = next(layers[index] for index, (limit, color) in enumerate(classes) if occupancy <= limit)
    top.shapes(layer).insert(pya.DBox(start, y + 0.3, start + floorplan.ROW_WINDOW_UM - 2, row_top - 0.3))
for name, (master, origin, orient) in layout_def.components.items():
    if origin is not None and lef.kind.get(master, "").startswith("BLOCK"):
        box = layout_def.box(name, lef)
        top.shapes(outline).insert(pya.DBox(*box))
die = layout_def.die
top.shapes(outline).insert(pya.DBox(die[0], die[1], die[2], die[1] + 0.5))

view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (limit, color) in enumerate(classes):
    props = pya.LayerPropertiesNode()
    props.source = f"{index + 1}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "100/0@1"
props.frame_color = 0x404040
props.fill_color = 0xf4f4f4
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)

x0, y0, x1, y1 = (float(value) for value in window.split(":"))
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = int(width)
view.save_image(picture, width, int(width * (y1 - y0) / (x1 - x0)) + 20)
