#!/usr/bin/env python3
"""Spare groups laid over a placed eoc_quadrant, with their report, for the floorplan check's bad cases.
Every logic cell has a group within 170 um of its origin, so that the layout passes the spare grid
before a case breaks it."""

import argparse
import os
import re

MIX = [("or2", "sg13g2_or2_1", 2), ("and2", "sg13g2_and2_1", 2), ("nand2", "sg13g2_nand2_1", 1),
       ("nor2", "sg13g2_nor2_1", 1), ("xor2", "sg13g2_xor2_1", 1), ("mux2", "sg13g2_mux2_1", 1),
       ("inv", "sg13g2_inv_1", 2), ("a21oi", "sg13g2_a21oi_1", 1), ("buf", "sg13g2_buf_2", 1),
       ("delay", "sg13g2_dlygate4sd3_1", 1), ("sdfrbpq", "sg13g2_sdfrbpq_1", 1), ("slgcp", "sg13g2_slgcp_1", 1),
       ("tiehi", "sg13g2_tiehi", 1), ("tielo", "sg13g2_tielo", 4)]
COVER_UM = 170.0
LINE_UM = 20.16
ROW_UM = 3.78
SITE_UM = 0.48
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|filler|tie|tap)")


def read(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    head = text[:section.start()]
    statements = [part.strip() for part in section.group(1).split(";") if part.strip().startswith("-")]
    return head, statements, units


def groups_over(statements, units):
    """Anchors in um, chosen greedily so that every logic cell's origin lies within reach of one."""
    cells = []
    for statement in statements:
        words = statement.split()
        place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place and words[2].startswith("sg13g2_") and not NOT_LOGIC.match(words[2]) and not words[1].startswith("spare_"):
            cells.append((int(place.group(2)) / units, int(place.group(3)) / units))
    cells.sort()
    size = COVER_UM / 2
    buckets = {}
    for index, (x, y) in enumerate(cells):
        buckets.setdefault((int(x // size), int(y // size)), []).append(index)
    covered = [False] * len(cells)
    anchors = []
    for index, (x, y) in enumerate(cells):
        if covered[index]:
            continue
        anchors.append((x, y))
        column, line = int(x // size), int(y // size)
        for near_column in range(column - 2, column + 3):
            for near_line in range(line - 2, line + 3):
                for other in buckets.get((near_column, near_line), []):
                    if abs(cells[other][0] - x) + abs(cells[other][1] - y) <= COVER_UM:
                        covered[other] = True
    return anchors


def group_cells(anchor, number):
    """(name, cell, x, y) of one group in um, in lines of about 20 um stacked from its anchor."""
    x0 = round(anchor[0] / SITE_UM) * SITE_UM
    placed, line, x = [], 0, x0
    for kind, cell, count in MIX:
        for index in range(count):
            width = 16.8 if kind == "sdfrbpq" else 8.16 if kind == "slgcp" else 3.84
            if x + width > x0 + LINE_UM and x > x0:
                line, x = line + 1, x0
            placed.append((f"spare_g{number:03d}_{kind}_{index}", cell, x, anchor[1] + line * ROW_UM))
            x += width
    return placed


def write_def(path, head, statements, spares, units):
    with open(path, "w") as handle:
        handle.write(head)
        handle.write(f"COMPONENTS {len(statements) + len(spares)} ;\n")
        for statement in statements:
            handle.write(f"    {statement} ;\n")
        for name, cell, x, y, group in spares:
            handle.write(f"    - {name} {cell} + FIXED ( {round(x * units)} {round(y * units)} ) N ;\n")
        handle.write("END COMPONENTS\nEND DESIGN\n")


def write_report(path, spares):
    with open(path, "w") as handle:
        handle.write("# spare cells of eoc_quadrant, written by tests/cases/floorplan_bad/spares.py: lower-left corner in um\n")
        handle.write("instance\tcell\tx_um\ty_um\tgroup\n")
        for name, cell, x, y, group in spares:
            handle.write(f"{name}\t{cell}\t{x:.3f}\t{y:.3f}\t{group}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed DEF of eoc_quadrant")
    parser.add_argument("chains", help="its chain report")
    parser.add_argument("output", help="folder for the layouts and reports")
    parser.add_argument("--clear", default="1200:2000", help="x band in um whose groups the sparse layout loses")
    arguments = parser.parse_args()

    head, statements, units = read(arguments.layout)
    statements = [statement for statement in statements if not statement.split()[1].startswith("spare_")]
    spares = []
    anchors = groups_over(statements, units)
    for number, anchor in enumerate(anchors):
        spares += [(*cell, f"g{number:03d}") for cell in group_cells(anchor, number)]
    low, high = (float(value) for value in arguments.clear.split(":"))
    kept = {f"g{number:03d}" for number, anchor in enumerate(anchors) if not low <= anchor[0] <= high}

    # good layout and its report
    os.makedirs(arguments.output, exist_ok=True)
    write_def(os.path.join(arguments.output, "good.def"), head, statements, spares, units)
    write_report(os.path.join(arguments.output, "good.tsv"), spares)

    # groups of the band cleared
    sparse = [spare for spare in spares if spare[4] in kept]
    write_def(os.path.join(arguments.output, "sparse.def"), head, statements, sparse, units)
    write_report(os.path.join(arguments.output, "sparse.tsv"), sparse)

    # the first group's XOR left out of the report
    write_report(os.path.join(arguments.output, "unreported.tsv"), [spare for spare in spares if spare[0] != "spare_g000_xor2_0"])

    # the first group's flip-flop stitched at the end of chain 2
    with open(arguments.chains) as handle:
        lines = handle.readlines()
    length = sum(1 for line in lines if line.split("\t")[:2] == ["eoc_quadrant", "2"])
    flop = next(spare for spare in spares if spare[0] == "spare_g000_sdfrbpq_0")
    lines.append(f"eoc_quadrant\t2\tclk\t{length}\t{flop[0]}\t{flop[2]:.2f}\t{flop[3]:.2f}\n")
    with open(os.path.join(arguments.output, "chained.tsv"), "w") as handle:
        handle.writelines(lines)
    print(f"spares.py: {len(anchors)} groups, {len(anchors) - len(kept)} cleared between x {low:g} and {high:g} um")


if __name__ == "__main__":
    main()
