import os
import pya

# DEF against the LEF views, with empty cells in place of the macros' and cells' layouts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lef_files.split()
config.macro_resolution_mode = 2

# No time stamps in the written GDS, so that a rebuild of the same layout gives the same file
# (the top's sign-off judges the quadrant's GDS by its content).
stable = pya.SaveLayoutOptions()
stable.gds2_write_timestamps = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()
placeholders = {layout.cell(index).name for index in design.each_child_cell()}

# The kit's GDS fills the cells. A block's GDS carries its own copy of the kit's cells, which
# is emptied first, so that their shapes are not added twice.
for path in gds_files.split():
    source = pya.Layout()
    source.read(path)
    known = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
    if any(cell.name in known for cell in source.each_cell()):
        for cell in source.each_cell():
            if cell.name in known:
                cell.clear()
        trimmed = output + ".part.gds"
        source.write(trimmed, stable)
        layout.read(trimmed)
        os.remove(trimmed)
    else:
        layout.read(path)

# cells of the GDS files that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(name for name in placeholders if layout.cell(name).is_empty())
if missing:
    raise RuntimeError("no layout for: " + " ".join(missing))

layout.write(output, stable)
print(f"wrote {output}: top cell {design.name}, {layout.cells()} cells")
