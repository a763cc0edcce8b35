# Metal fill trial: floating filler squares on Metal1 to TopMetal2, drawn as boxes on the kit's
# filler purpose (datatype 22) into the top cell of a copy of a level's merged GDS, and the global
# density of each layer before and after, against the kit's global minimum densities. The flow
# does not use it: it measures whether a block-level fill can meet those minima (run record
# "Metal density: a block-level fill trial"). The routed database is not changed.
#
# Rules kept (the kit's design rules, metal filler and density):
#   filler width at most 5 um (Metal1-5) and 10 um (TopMetal1-2);
#   filler to metal of its layer at least 0.42 um (Metal1-5) and 3 um (TopMetal1-2);
#   no filler on the no-fill and slit purposes, nor under the kit's no-filler marker.
# Own choices, for less coupling to signal wires and macros:
#   Metal1-5 filler keeps 1.0 um from any metal of its layer, and squares stand 1.2 um apart;
#   no filler on Metal1 to Metal4 over an SRAM (its LEF obstructs those layers), with a 1 um halo;
#   no filler of the top over a placed partition, which carries its own, with a 1 um halo;
#   no filler within 1 um of the die's edge.
#
# Parameters (klayout -rd): input, output, macros (cell name prefixes of the SRAMs), blocks (cell
# names of placed partitions, empty for none).
import sys
import pya

# layer: (GDS layer, tile edge, tile space, keep-out from metal, small tile edge, small tile space)
LAYERS = {
    "Metal1": (8, 3.0, 1.2, 1.0, 1.0, 1.2),
    "Metal2": (10, 3.0, 1.2, 1.0, 1.0, 1.2),
    "Metal3": (30, 3.0, 1.2, 1.0, 1.0, 1.2),
    "Metal4": (50, 3.0, 1.2, 1.0, 1.0, 1.2),
    "Metal5": (67, 3.0, 1.2, 1.0, 1.0, 1.2),
    "TopMetal1": (126, 5.0, 3.0, 3.0, None, None),
    "TopMetal2": (134, 5.0, 3.0, 3.0, None, None),
}
LOWER = ("Metal1", "Metal2", "Metal3", "Metal4")
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
NO_METAL_FILLER = (160, 0)
EDGE_MARGIN = 1.0
HALO = 1.0

macro_prefixes = [p for p in globals().get("macros", "").split() if p]
block_names = set(p for p in globals().get("blocks", "").split() if p)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_region(gds_layer, datatype, skip):
    index = layout.find_layer(gds_layer, datatype)
    region = pya.Region()
    if index is None:
        return region
    shapes = top.begin_shapes_rec(index)
    if skip:
        shapes.unselect_cells(list(skip))
    region.insert(shapes)
    return region


# placed partitions and SRAMs, as boxes in the top cell
block_cells = {c.cell_index() for c in layout.each_cell() if c.name in block_names}
missing = block_names - {layout.cell(i).name for i in block_cells}
if missing:
    raise RuntimeError("no such partition cell: " + " ".join(sorted(missing)))
block_boxes = pya.Region()
macro_boxes = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() in block_cells:
        block_boxes.insert(instance.bbox())
    elif any(cell.name.startswith(prefix) for prefix in macro_prefixes):
        macro_boxes.insert(instance.bbox())
if macro_prefixes and macro_boxes.is_empty():
    raise RuntimeError("no macro found for the prefixes " + " ".join(macro_prefixes))
block_boxes = block_boxes.sized(um(HALO))
macro_boxes = macro_boxes.sized(um(HALO))

die = pya.Region(top.bbox()).sized(-um(EDGE_MARGIN))
no_filler = layer_region(*NO_METAL_FILLER, block_cells)
print(f"die {top.bbox().to_dtype(dbu)}, {block_boxes.count()} partitions, {macro_boxes.count()} SRAMs kept clear")


def grid(area, edge, space):
    """Boxes of the given edge on a grid of pitch edge + space over the area's bounding box,
    kept only where they lie wholly inside the area."""
    result = pya.Region()
    if area.is_empty():
        return result
    box = area.bbox()
    pitch = um(edge + space)
    size = um(edge)
    x0 = (box.left // pitch) * pitch
    y0 = (box.bottom // pitch) * pitch
    tiles = pya.Region()
    y = y0
    while y < box.top:
        x = x0
        while x < box.right:
            tiles.insert(pya.Box(x, y, x + size, y + size))
            x += pitch
        y += pitch
    return tiles.inside(area)


filler_layers = {}
total = 0
for name, (gds_layer, edge, space, keep, small_edge, small_space) in LAYERS.items():
    metal = layer_region(gds_layer, DRAWING, block_cells)
    metal += layer_region(gds_layer, PIN, block_cells)
    metal += layer_region(gds_layer, FILLER, block_cells)
    blocked = metal.sized(um(keep))
    blocked += layer_region(gds_layer, NOFILL, block_cells)
    blocked += layer_region(gds_layer, SLIT, block_cells)
    blocked += no_filler
    blocked += block_boxes
    if name in LOWER:
        blocked += macro_boxes
    free = die - blocked
    fill = grid(free, edge, space)
    if small_edge:
        rest = free - fill.sized(um(space))
        fill += grid(rest, small_edge, small_space)
    target = layout.layer(gds_layer, FILLER)
    top.shapes(target).insert(fill)
    filler_layers[name] = fill.count()
    total += fill.count()
    area = fill.area() * dbu * dbu
    print(f"{name}: {fill.count()} filler boxes, {area / 1e6:.4f} mm2")

layout.write(output)
print(f"wrote {output}: {total} filler boxes")

# global density of drawn metal (drawing purpose only) and of filler, over the top cell's box, as
# the kit's density rules take it
MINIMUM = {"TopMetal1": 25.0, "TopMetal2": 25.0}
chip = top.bbox().width() * top.bbox().height()
short = 0
print(f"{'layer':10} {'drawn %':>8} {'filler %':>9} {'total %':>8} {'minimum %':>10}")
for name, (gds_layer, *_rest) in LAYERS.items():
    drawn = pya.Region()
    index = layout.find_layer(gds_layer, DRAWING)
    if index is not None:
        drawn.insert(top.begin_shapes_rec(index))
    drawn.merge()
    drawn_pct = 100.0 * drawn.area() / chip
    filler = pya.Region(top.begin_shapes_rec(layout.find_layer(gds_layer, FILLER)))
    filler_pct = 100.0 * filler.area() / chip
    minimum = MINIMUM.get(name, 35.0)
    total_pct = drawn_pct + filler_pct
    verdict = "" if total_pct >= minimum else "  below"
    short += total_pct < minimum
    print(f"{name:10} {drawn_pct:8.1f} {filler_pct:9.1f} {total_pct:8.1f} {minimum:10.1f}{verdict}")

# room for filler: the share of the block farther than each spacing from metal of the layer, SRAMs
# (with their halo) left out on Metal1 to Metal4
print(f"{'room':10} {'0.42 um %':>10} {'0.6 um %':>9} {'1.0 um %':>9}")
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    gds_layer = LAYERS[name][0]
    metal = layer_region(gds_layer, DRAWING, block_cells) + layer_region(gds_layer, PIN, block_cells)
    base = pya.Region(top.bbox()) - block_boxes
    if name in LOWER:
        base -= macro_boxes
    shares = [100.0 * (base - metal.sized(um(spacing))).area() / chip for spacing in (0.42, 0.6, 1.0)]
    print(f"room {name:5} {shares[0]:10.1f} {shares[1]:9.1f} {shares[2]:9.1f}")
print(f"FILL TRIAL: {short} of {len(LAYERS)} layers below the global minimum density")
