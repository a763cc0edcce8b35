import os
import re
import pya

# The ECO's cells against those of its start: new cells in red, cells sized up in blue, the
# rest in grey and the macros in dark grey. Sizes come from the LEF files.
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("COMPONENTS")
    end = text.index("END COMPONENTS")
    found = {}
    for match in component.finditer(text, start, end):
        name, master, x, y, orient = match.groups()
        found[name] = (master, int(x) / units, int(y) / units, orient)
    return found


sizes = {}
for path in lef_files.split():
    text = open(path).read()
    for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

start = components(start_def)
final = components(def_file)
x0, y0, x1, y1 = (float(value) for value in window.split(":"))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ECO")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["old", "macro", "new", "sized"])}
for name, (master, x, y, orient) in final.items():
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        continue
    if name not in start:
        kind = "new"
    elif start[name][0] != master:
        kind = "sized"
    elif not master.startswith("sg13g2_"):
        kind = "macro"
    else:
        kind = "old"
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))

drawing = picture + ".gds"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
colors = {"old": 0xc8c8c8, "macro": 0x707070, "new": 0xe02020, "sized": 0x2040e0}
for number, kind in enumerate(["old", "macro", "new", "sized"]):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colors[kind]
    props.frame_color = colors[kind]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = int(width_px)
view.save_image(picture, width, int(width * (y1 - y0) / (x1 - x0)) + 10)
os.remove(drawing)
