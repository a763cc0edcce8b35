#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one planted fault, for the checks' own failure runs.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", default=r"\w+", help="pattern of the instance's cell")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--cut", metavar="PATTERN", help="tie the scan input of a flip-flop low")
group.add_argument("--swap", nargs=3, metavar=("PATTERN", "PIN", "PIN"), help="swap two input pins")
group.add_argument("--recell", nargs=2, metavar=("PATTERN", "CELL"), help="give an instance another cell")
options = parser.parse_args()

text = open(options.netlist).read()


# the first instance whose name, without the escape, matches a pattern
def instance(name):
    pattern = re.compile(r"^(\s*)(%s)(\s+)\\?(?:%s)(?=\s)(\s*\()([\s\S]*?\);)" % (options.cell, name), re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"no instance matches {name}")
    print(f"{found.group(0).split('(')[0].strip()}")
    return found


def swap_pins(found, first, second):
    pins = found.group(5)
    a = re.search(r"\.%s\(([^()]*)\)" % first, pins)
    b = re.search(r"\.%s\(([^()]*)\)" % second, pins)
    if not a or not b:
        sys.exit(f"no pins {first} and {second} on {found.group(0).split('(')[0].strip()}")
    pins = pins.replace(a.group(0), f".{first}(@@B@@)").replace(b.group(0), f".{second}({a.group(1)})")
    pins = pins.replace("@@B@@", b.group(1))
    return text[:found.start(5)] + pins + text[found.end(5):]


if options.cut:
    found = instance(options.cut)
    pins = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", found.group(5), count=1)
    if pins == found.group(5):
        sys.exit(f"{options.cut} has no SCD pin")
    text = text[:found.start(5)] + pins + text[found.end(5):]
elif options.swap:
    text = swap_pins(instance(options.swap[0]), options.swap[1], options.swap[2])
else:
    found = instance(options.recell[0])
    text = text[:found.start(2)] + options.recell[1] + text[found.end(2):]

open(options.output, "w").write(text)
