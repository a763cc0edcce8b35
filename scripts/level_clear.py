#!/usr/bin/env python3
# The models written from the kit's Liberty take a clear or set only on its edge, where the
# Liberty takes it as a level. A register whose clear is low from time 0 and whose clock gate is
# shut in reset then keeps its random start, so each clear or set is applied once more at 1 ps.
import re
import sys

ALWAYS = re.compile(r"^(\s*)always @\(posedge CLK((?:, posedge \w+)+)\)\s*$")
ASYNC = re.compile(r"^\s*(?:else )?if \((\w+)\) (\w+) <= (1'[bh][01]);\s*$")


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    out = []
    blocks = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        out.append(line)
        match = ALWAYS.match(line)
        index += 1
        if not match:
            continue
        indent = match.group(1)
        asynchronous = []
        while index < len(lines) and ASYNC.match(lines[index]):
            asynchronous.append(ASYNC.match(lines[index]).groups())
            out.append(lines[index])
            index += 1
        if not asynchronous or index >= len(lines) or not lines[index].strip().startswith("else "):
            sys.exit(f"level_clear: unexpected flip-flop model near line {index + 1} of {source}")
        out.append(lines[index])
        index += 1
        out.append(f"{indent}initial #0.001")
        for number, (condition, register, value) in enumerate(asynchronous):
            keyword = "if" if number == 0 else "else if"
            out.append(f"{indent}  {keyword} ({condition}) {register} <= {value};")
        blocks += 1
    if blocks == 0:
        sys.exit(f"level_clear: no flip-flop with a clear or set in {source}")
    open(target, "w").write("\n".join(out))
    print(f"level_clear: {blocks} register blocks clear or set at 1 ps")


if __name__ == "__main__":
    main()
