#!/usr/bin/env python3
"""Metal1 pin shapes of a GDS against the 5 nm drawing grid, outside the kit's SRAM cells.

The kit's SRAM macro draws some Metal1 pin shapes on a 1 nm grid. Sign-off leaves a kit
macro out of DRC at the top cell, but not where it sits inside a hardened block, so at the
top those shapes are reported. This check lists every off-grid Metal1 pin shape and fails
on any that lies outside a cell of the kit's SRAM.
"""
import argparse
import sys

import klayout.db as db

METAL1_PIN = (8, 2)
GRID_UM = 0.005
KIT_SRAM_PREFIXES = ("RM_IHPSG13_", "RSC_IHPSG13_")


def off_grid(points, grid):
    return any(point.x % grid or point.y % grid for point in points)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"PIN GRID FAIL: cannot read {args.gds}: {error}")
        return 1
    layers = [index for index in layout.layer_indexes()
              if (layout.get_info(index).layer, layout.get_info(index).datatype) == METAL1_PIN]
    if not layers:
        print(f"PIN GRID FAIL: {args.gds} has no Metal1 pin layer")
        return 1
    grid = int(round(GRID_UM / layout.dbu))

    kit = {}
    own = {}
    checked = 0
    for cell in layout.each_cell():
        count = 0
        for shape in cell.shapes(layers[0]).each():
            checked += 1
            if shape.is_text():
                points = [shape.text.trans.disp]
            elif shape.polygon is not None:
                points = list(shape.polygon.each_point_hull())
            else:
                continue
            if off_grid(points, grid):
                count += 1
        if count:
            (kit if cell.name.startswith(KIT_SRAM_PREFIXES) else own)[cell.name] = count

    # placements must keep every drawn shape on the grid too
    placed = 0
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            displacement = instance.trans.disp
            if displacement.x % grid or displacement.y % grid:
                own[f"{cell.name} (placement of {instance.cell.name})"] = 1
            placed += 1

    for name, count in sorted(kit.items()):
        print(f"note: {count} off-grid Metal1 pin shapes in the kit's SRAM cell {name}")
    for name, count in sorted(own.items()):
        print(f"FAIL: {count} off-grid Metal1 pin shapes in {name}")
    if checked == 0:
        print("PIN GRID FAIL: no Metal1 pin shape found")
        return 1
    if own:
        print(f"PIN GRID FAIL: {len(own)} cells with off-grid Metal1 pins outside the kit's SRAM")
        return 1
    print(f"PIN GRID PASS: {checked} Metal1 pin shapes in the cell definitions and {placed} placements, off-grid shapes only inside the kit's SRAM cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
