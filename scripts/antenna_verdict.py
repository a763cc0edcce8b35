"""Verdict of the strict antenna run: reads the marker database and the run's log, and passes
only when the run reached its last rule, the database lists the rule categories, and no category
holds a marker.

usage: antenna_verdict.py REPORT.lyrdb RUN.log
"""
import sys
import xml.etree.ElementTree as ET

LAST_RULE = "Executing rule Ant.i"


def main(report, log):
    with open(log, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if LAST_RULE not in text:
        print(f"ANTENNA STRICT FAIL: the run did not reach its last rule ({LAST_RULE!r} not in {log})")
        return 1
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"ANTENNA STRICT FAIL: no marker database ({error})")
        return 1
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        print(f"ANTENNA STRICT FAIL: the marker database lists no Ant.b rule ({len(categories)} categories)")
        return 1
    counts = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "?").strip("'")
        counts[name] = counts.get(name, 0) + 1
    total = sum(counts.values())
    if total:
        listed = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        print(f"ANTENNA STRICT FAIL: {total} markers ({listed})")
        return 1
    print(f"ANTENNA STRICT PASS: 0 markers in {len(categories)} rule categories")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
