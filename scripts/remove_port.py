#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with output ports of its top module turned into internal wires.")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
options = parser.parse_args()

text = open(options.netlist).read()
start = re.search(r"^module\s+%s\s*\(" % re.escape(options.top), text, re.M)
if not start:
    sys.exit(f"no module {options.top} in {options.netlist}")
end = text.index("endmodule", start.end())
module = text[start.start():end]

header_end = module.index(");") + 2
header = module[:header_end]
body = module[header_end:]
for port in options.port:
    names = re.findall(r"[\w$]+", header)
    if port not in names:
        sys.exit(f"{options.top} has no port {port}")
    header = re.sub(r"(\(|,)\s*%s\s*(,|\))" % re.escape(port),
                    lambda match: match.group(1) if match.group(2) == "," else match.group(2), header, count=1)
    header = re.sub(r",\s*\)", ")", header)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    if not declaration.search(body):
        sys.exit(f"{port} of {options.top} is not declared as an output")
    body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)

open(options.output, "w").write(text[:start.start()] + header + body + text[end:])
