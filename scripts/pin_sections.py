#!/usr/bin/env python3
"""Compares the pin sections of two hand-off LEFs of one level: the macro's class, origin and
size, and every PIN section in file order (name, direction, use, layer and shapes), with the
ANTENNA lines left out, since they describe the wiring inside the level. Prints a unified diff
and exits 1 when anything differs, 2 when a file has no macro or no pin."""

import argparse
import difflib
import re
import sys


def sections(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S)
    if len(macros) != 1:
        raise SystemExit(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    lines = [f"MACRO {name}"]
    for line in body.splitlines():
        if re.match(r"^  (CLASS|ORIGIN|SIZE|SYMMETRY|FOREIGN)\b", line):
            lines.append(line.strip())
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S)
    if not pins:
        print(f"{path}: no PIN section", file=sys.stderr)
        sys.exit(2)
    for pin, pin_body in pins:
        lines.append(f"PIN {pin}")
        for line in pin_body.splitlines():
            line = " ".join(line.split())
            if line and not line.startswith("ANTENNA"):
                lines.append(f"  {pin}: {line}")
    return lines, len(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="hand-off LEF of the earlier release")
    parser.add_argument("new", help="hand-off LEF to compare")
    arguments = parser.parse_args()
    old, old_pins = sections(arguments.reference)
    new, new_pins = sections(arguments.new)
    diff = list(difflib.unified_diff(old, new, arguments.reference, arguments.new, lineterm="", n=1))
    for line in diff:
        print(line)
    verdict = "PASS" if not diff else "FAIL"
    print(f"{verdict}: {old_pins} pins in {arguments.reference}, {new_pins} in {arguments.new}, "
          f"{sum(1 for line in diff if line[:1] in '+-' and line[:3] not in ('+++', '---'))} lines differ")
    sys.exit(0 if not diff else 1)


if __name__ == "__main__":
    main()
