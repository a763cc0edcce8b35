import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
lef_files += [path for path in block_lefs.split() if path]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.produce_placement_blockages = True
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False

width = int(width)
show_wires = globals().get("wires", "0") == "1"
crop = globals().get("window", "")

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")

# cell outlines and macros in grey, the supply grid on top, and the signal metals of a routed level
view.clear_layers()
layout = view.cellview(0).layout()
colors = {"OUTLINE": 0xb0b0b0, "Metal5": 0x20a020, "TopMetal1": 0xd08000, "TopMetal2": 0x2060c0}
if show_wires and crop:
    colors = {"OUTLINE": 0xb0b0b0, "Metal2": 0xe06060, "Metal3": 0x6080e0, "Metal4": 0xe0c040,
              "Metal5": 0x40b040, "TopMetal1": 0xd08000, "TopMetal2": 0x2060c0}
elif show_wires:
    colors = {"OUTLINE": 0xb0b0b0, "Metal4": 0xe0c040, "Metal5": 0x40b040, "TopMetal1": 0xd08000}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    for key, color in colors.items():
        if name == key or (name.startswith(key + ".") and not name.endswith((".OBS", ".LABEL"))):
            props = pya.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = color
            props.frame_color = color
            props.dither_pattern = 1 if key == "OUTLINE" else 0
            props.transparent = key != "OUTLINE"
            view.insert_layer(view.end_layers(), props)
            break

# spare groups from the spare report, each as a red box around its cells
spare_report = globals().get("spares", "")
if spare_report:
    groups = {}
    with open(spare_report) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "instance" or len(fields) != 5:
                continue
            x, y = float(fields[2]), float(fields[3])
            x0, y0, x1, y1 = groups.get(fields[4], (x, y, x, y))
            groups[fields[4]] = (min(x0, x), min(y0, y), max(x1, x + 17), max(y1, y + 3.78))
    marker = layout.layer(pya.LayerInfo(10000, 0, "SPARES"))
    grow = float(globals().get("spare_grow", "12"))
    for x0, y0, x1, y1 in groups.values():
        layout.top_cell().shapes(marker).insert(pya.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    props = pya.LayerPropertiesNode()
    props.source = "10000/0@1"
    props.fill_color = 0xe00000
    props.frame_color = 0xe00000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

if crop:
    x0, y0, x1, y1 = (float(value) for value in crop.split(":"))
    box = pya.DBox(x0, y0, x1, y1)
    view.zoom_box(box)
else:
    box = layout.top_cell().dbbox()
    view.zoom_fit()
height = int(width * box.height() / box.width()) + 20
view.save_image(picture, width, height)
