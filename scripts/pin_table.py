#!/usr/bin/env python3
"""Writes the signal pins on the bottom edge of a hand-off LEF as a table: name, layer, and the
lower-left and upper-right corners of the pin's shape in um."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="hand-off LEF of recife_eoc")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="release and commit that the LEF comes from, for the header")
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        text = handle.read()
    rows = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if "USE SIGNAL" not in body and "USE CLOCK" not in body:
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(shapes) != 1:
            raise SystemExit(f"pin {name}: {len(shapes)} shapes, one expected")
        layer, x0, y0, x1, y1 = shapes[0]
        if float(y0) == 0.0:
            rows.append((name, layer, x0, y0, x1, y1))
    if not rows:
        raise SystemExit(f"no signal pin on the bottom edge of {arguments.lef}")

    with open(arguments.output, "w") as output:
        output.write(f"# signal pins on the bottom edge of recife_eoc, written by scripts/pin_table.py from the hand-off LEF of {arguments.source}\n")
        output.write("pin\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\n")
        for row in sorted(rows):
            output.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()
