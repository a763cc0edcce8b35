#!/usr/bin/env python3
import argparse
import functools
import os
import re
import subprocess
import sys

TOP = "recife_eoc"
CLAMP_MODULE = "eoc_clamp"
CELL = "sg13g2_and2_1"
ENABLE_PIN = "B"
DATA_PIN = "A"
REGISTER = "isolated"
QUADRANTS = range(4)
WIDTH = 46
TCLSH = "/usr/bin/tclsh"

# the other UPF commands do nothing here, and an unknown command stops the run
STUBS = r"""
foreach command {upf_version create_power_domain create_supply_port create_supply_net
    connect_supply_net create_supply_set associate_supply_set add_power_state
    set_level_shifter} {
  proc $command args {}
}
proc set_isolation {name args} {
  puts "strategy\t$name"
  set previous ""
  foreach word $args {
    if {$previous eq "-instance"} {
      foreach item $word { puts "instance\t[lindex $item 0]\t[lindex $item 1]" }
    } else {
      puts "word\t$word"
    }
    set previous $word
  }
}
if {[catch {source $env(UPF_FILE)} message]} {
  puts stderr $message
  exit 1
}
exit 0
"""

problems = 0


def report(passed, text):
    global problems
    problems += not passed
    print(("PASS " if passed else "FAIL ") + text)


class Problem(Exception):
    pass


# upf

def read_upf(path):
    run = subprocess.run([TCLSH], input=STUBS, capture_output=True, text=True,
                         env={**os.environ, "UPF_FILE": path}, timeout=60)
    if run.returncode:
        raise Problem(f"tclsh stopped on {path}: {run.stderr.strip()}")
    strategies = []
    option = None
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "strategy" and len(fields) == 2:
            strategies.append({"name": fields[1], "options": {}, "instances": []})
        elif fields[0] == "word" and len(fields) == 2 and strategies:
            if fields[1].startswith("-"):
                option = fields[1]
                strategies[-1]["options"].setdefault(option, [])
            elif option:
                strategies[-1]["options"][option].append(fields[1])
            else:
                raise Problem(f"value {fields[1]!r} of {strategies[-1]['name']} follows no option")
        elif fields[0] == "instance" and len(fields) == 3 and strategies:
            strategies[-1]["instances"].append((fields[1], fields[2]))
        else:
            raise Problem(f"cannot parse UPF output line {line!r}")
    return strategies


def single(strategy, option):
    values = strategy["options"].get(option, [])
    return values[0] if len(values) == 1 else None


# liberty

LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')


def read_liberty(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    cells = {}
    stack = []
    for match in LIBERTY_ITEM.finditer(text):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, argument))
            if len(stack) == 2 and group == "cell":
                cells[argument] = {"pins": {}, "kind": None, "state": (), "reset": {}}
            elif len(stack) == 3 and stack[1][0] == "cell" and group in ("ff", "latch", "statetable"):
                cell = cells[stack[1][1]]
                cell["kind"] = group
                cell["state"] = tuple(name.strip() for name in argument.split(","))
            elif len(stack) == 3 and stack[1][0] == "cell" and group == "pin":
                cells[stack[1][1]]["pins"][argument] = {}
        elif match.group(0) == "}":
            if not stack:
                raise Problem(f"unbalanced braces in {path}")
            stack.pop()
        elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin":
            cells[stack[1][1]]["pins"][stack[2][1]][match.group(3)] = match.group(4).strip().strip('"')
        elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("ff", "latch"):
            if match.group(3) in ("clear", "preset"):
                cells[stack[1][1]]["reset"][match.group(3)] = match.group(4).strip().strip('"')
    if stack or not cells:
        raise Problem(f"cannot parse {path}")
    return cells


@functools.lru_cache(maxsize=None)
def parse_function(text):
    tokens = re.findall(r"\w+|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Problem(f"function {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise Problem(f"unbalanced parentheses in function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise Problem(f"cannot parse function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # a space between two operands is an AND in Liberty
    def both():
        node = exclusive()
        while peek() in ("*", "&") or re.match(r"[\w(!]", peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    node = either()
    if position != len(tokens):
        raise Problem(f"cannot parse function {text!r}")
    return node


def evaluate(node, values):
    if node[0] == "const":
        return node[1]
    if node[0] == "var":
        return values[node[1]]
    if node[0] == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[node[0]]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(variables(child) for child in node[1:] if isinstance(child, tuple)))


def function_of(cells, cell_name, pin):
    if cell_name not in cells:
        raise Problem(f"{cell_name} is not in the Liberty")
    text = cells[cell_name]["pins"].get(pin, {}).get("function")
    if text is None:
        raise Problem(f"pin {pin} of {cell_name} has no function in the Liberty")
    return parse_function(text)


def output_pin(cells, cell_name):
    if cell_name not in cells:
        raise Problem(f"{cell_name} is not in the Liberty")
    outputs = [pin for pin, attributes in cells[cell_name]["pins"].items()
               if attributes.get("direction") == "output"]
    if len(outputs) != 1:
        raise Problem(f"{cell_name} has {len(outputs)} output pins in the Liberty")
    return outputs[0]


def clamp_sense(cells, clamp_value):
    function = function_of(cells, CELL, output_pin(cells, CELL))
    clamps = [enable for enable in (0, 1)
              if all(evaluate(function, {DATA_PIN: data, ENABLE_PIN: enable}) == clamp_value for data in (0, 1))]
    passes = [enable for enable in (0, 1)
              if all(evaluate(function, {DATA_PIN: data, ENABLE_PIN: enable}) == data for data in (0, 1))]
    if len(clamps) != 1 or len(passes) != 1 or clamps == passes:
        raise Problem(f"{CELL} with clamp value {clamp_value} has no single clamping level on pin {ENABLE_PIN}")
    return "low" if clamps[0] == 0 else "high"


# rtl

def strip_comments(text):
    return re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)


def module_body(path, name):
    with open(path, encoding="utf-8") as handle:
        text = strip_comments(handle.read())
    match = re.search(rf"\bmodule\s+{name}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Problem(f"no module {name} in {path}")
    return match.group(1)


def clamp_gate(path):
    body = module_body(path, CLAMP_MODULE)
    found = re.findall(rf"begin\s*:\s*(\w+)\s+{CELL}\s+(\w+)\s*\((.*?)\)\s*;", body, re.S)
    if len(found) != 1:
        raise Problem(f"expected one {CELL} in a named generate block of {CLAMP_MODULE}, found {len(found)}")
    label, instance, connections = found[0]
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
    if not re.fullmatch(r"[A-Za-z_]\w*", pins.get(ENABLE_PIN, "")):
        raise Problem(f"pin {ENABLE_PIN} of {label}[i].{instance} is not a plain net in {CLAMP_MODULE}")
    reset = re.search(rf"if\s*\(\s*!\s*rst_n\s*\)\s*(begin\s*)?{REGISTER}\s*<=\s*1'b([01])\s*;", body)
    if not reset:
        raise Problem(f"no reset value of {REGISTER} in {CLAMP_MODULE}")
    return label, instance, pins[ENABLE_PIN], int(reset.group(2))


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", handle.read(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    starts = [i for i in range(len(tokens) - 1) if tokens[i] == "module" and tokens[i + 1] == TOP]
    if len(starts) != 1 or "endmodule" not in tokens[starts[0]:]:
        raise Problem(f"expected one module {TOP} in {path}")
    end = tokens.index("endmodule", starts[0])
    statements = []
    for token in tokens[starts[0]:end]:
        if token == ";":
            statements.append([])
        elif statements:
            statements[-1].append(token)
    statements = [statement for statement in statements if statement]
    netlist = {"widths": {}, "ports": {}, "instances": {}, "assigns": []}

    # widths are read first because bit lists need them
    for statement in statements:
        if statement[0] in ("input", "output", "inout", "wire", "tri"):
            words = [word for word in statement[1:] if word not in ("wire", "reg", "signed")]
            width = None
            if words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in words[::2]:
                name = name.lstrip("\\")
                if width:
                    netlist["widths"][name] = width
                if statement[0] != "wire" and statement[0] != "tri":
                    netlist["ports"][name] = statement[0]

    for statement in statements:
        if statement[0] in ("input", "output", "inout", "wire", "tri"):
            continue
        try:
            if statement[0] == "assign":
                left, position = bit_list(netlist, statement, 1)
                if statement[position] != "=":
                    raise Problem(f"unexpected {statement[position]!r}")
                right, position = bit_list(netlist, statement, position + 1)
                if position != len(statement) or len(left) != len(right):
                    raise Problem("not a single assignment of equal widths")
                netlist["assigns"] += zip(left, right)
            else:
                read_instance(netlist, statement)
        except (Problem, IndexError, ValueError) as error:
            raise Problem(f"cannot parse statement {' '.join(statement[:6])} ... in {path} ({error})")
    return netlist


def bit_list(netlist, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        while tokens[position] in ("{", ","):
            part, position = bit_list(netlist, tokens, position + 1)
            bits += part
        if tokens[position] != "}":
            raise Problem(f"unexpected {tokens[position]!r}")
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        if value[0] not in "bB" or re.search(r"[^01_]", value[1:]):
            raise Problem(f"constant {token} is not plain binary")
        digits = value[1:].replace("_", "")
        digits = digits.rjust(int(size), "0") if size else digits
        return [int(digit) for digit in digits], position + 1
    name = token.lstrip("\\")
    high, low = netlist["widths"].get(name, (None, None))
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        low = high
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 2
        if tokens[position + 2] != "]":
            raise Problem(f"unexpected {tokens[position + 2]!r}")
        position += 3
    if high is None:
        return [(name, None)], position
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)], position


def read_instance(netlist, tokens):
    position = 1
    if tokens[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            if depth == 0:
                break
        position += 1
    name = tokens[position].lstrip("\\")
    if tokens[position + 1] != "(":
        raise Problem("no connection list")
    position += 2
    pins = {}
    while tokens[position] != ")":
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise Problem("connection by position")
        pin = tokens[position + 1]
        position += 3
        pins[pin] = []
        if tokens[position] != ")":
            pins[pin], position = bit_list(netlist, tokens, position)
        if tokens[position] != ")":
            raise Problem(f"unexpected {tokens[position]!r}")
        position += 1
        if tokens[position] == ",":
            position += 1
    netlist["instances"][name] = (tokens[0], pins)


def show(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def drivers_of(netlist, cells):
    drivers = {}
    others = {}
    for name, (cell_name, pins) in netlist["instances"].items():
        for pin, bits in pins.items():
            if cell_name not in cells:
                for bit in bits:
                    others.setdefault(bit, []).append(name)
            elif cells[cell_name]["pins"].get(pin, {}).get("direction") == "output":
                for bit in bits:
                    drivers.setdefault(bit, []).append((name, pin))
    for left, right in netlist["assigns"]:
        drivers.setdefault(left, []).append((None, right))
    return drivers, others


class Cone:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers, self.others = drivers_of(netlist, cells)
        self.memo = {}

    def source(self, bit):
        sources = self.drivers.get(bit, [])
        if len(sources) != 1:
            extra = f", touched by {', '.join(self.others[bit][:3])}" if bit in self.others else ""
            raise Problem(f"net {show(bit)} has {len(sources)} Liberty drivers{extra}")
        return sources[0]

    def input_bit(self, instance, pin):
        bits = self.netlist["instances"][instance][1].get(pin, [])
        if len(bits) != 1:
            raise Problem(f"pin {pin} of {instance} has {len(bits)} connections")
        return bits[0]

    # start points are top inputs and sequential cell outputs
    def starts(self, bit, path=frozenset()):
        if bit in (0, 1):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        if bit in path:
            raise Problem(f"combinational loop through {show(bit)}")
        if self.netlist["ports"].get(bit[0]) == "input":
            result = frozenset([("port", bit)])
        else:
            instance, pin = self.source(bit)
            if instance is None:
                result = self.starts(pin, path | {bit})
            elif self.cells[self.netlist["instances"][instance][0]]["kind"]:
                result = frozenset([("cell", instance, pin)])
            else:
                cell_name = self.netlist["instances"][instance][0]
                result = frozenset().union(*(self.starts(self.input_bit(instance, name), path | {bit})
                                             for name in variables(function_of(self.cells, cell_name, pin))))
        self.memo[bit] = result
        return result

    def value(self, bit, given):
        if bit in (0, 1):
            return bit
        if self.netlist["ports"].get(bit[0]) == "input":
            return given[("port", bit)]
        instance, pin = self.source(bit)
        if instance is None:
            return self.value(pin, given)
        if ("cell", instance, pin) in given:
            return given[("cell", instance, pin)]
        function = function_of(self.cells, self.netlist["instances"][instance][0], pin)
        return evaluate(function, {name: self.value(self.input_bit(instance, name), given)
                                   for name in variables(function)})


# a flop that only resets to 0 can hold the complement of a register that resets to 1,
# so the polarity is taken from the reset value
def reset_output(cone, instance, pin):
    cell_name = cone.netlist["instances"][instance][0]
    cell = cone.cells[cell_name]
    active = []
    for attribute, state in (("clear", 0), ("preset", 1)):
        if attribute not in cell["reset"]:
            continue
        condition = parse_function(cell["reset"][attribute])
        names = sorted(variables(condition))
        bits = [cone.input_bit(instance, name) for name in names]
        tied = all(not cone.starts(bit) for bit in bits)
        if tied and not evaluate(condition, {name: cone.value(bit, {}) for name, bit in zip(names, bits)}):
            continue
        active.append(state)
    if len(active) != 1 or len(cell["state"]) != 2:
        raise Problem(f"{instance} has {len(active)} usable asynchronous resets")
    output = function_of(cone.cells, cell_name, pin)
    if not variables(output) <= set(cell["state"]):
        raise Problem(f"output {pin} of {instance} is not a plain state output")
    return evaluate(output, dict(zip(cell["state"], (active[0], 1 - active[0]))))


def truth_table(table):
    rows = " ".join(f"{isolated}{scan_mode}->{value}" for (isolated, scan_mode), value in sorted(table.items()))
    return f"isolated scan_mode -> B: {rows}"


def check_gate(cone, quadrant, instance, reset_value):
    enable = cone.input_bit(instance, ENABLE_PIN)
    points = cone.starts(enable)
    scan = ("port", ("scan_mode", None))
    registers = [point for point in points if point[0] == "cell"
                 and point[1].startswith(f"u_clamp_{quadrant}.{REGISTER}")
                 and cone.cells[cone.netlist["instances"][point[1]][0]]["kind"] == "ff"]
    if len(points) != 2 or scan not in points or len(registers) != 1:
        listed = ", ".join(show(point[1]) if point[0] == "port" else f"{point[1]}/{point[2]}"
                           for point in sorted(points))
        raise Problem(f"net {show(enable)} starts from {{{listed}}}, not scan_mode and u_clamp_{quadrant}.{REGISTER}")

    register = registers[0]
    in_reset = reset_output(cone, register[1], register[2])
    table = {}
    for isolated in (0, 1):
        for scan_mode in (0, 1):
            given = {scan: scan_mode, register: in_reset if isolated == reset_value else 1 - in_reset}
            table[isolated, scan_mode] = cone.value(enable, given)
    if any(table[key] != ((1 - key[0]) | key[1]) for key in table):
        raise Problem(f"net {show(enable)} is not !isolated | scan_mode ({truth_table(table)})")
    polarity = "" if in_reset == reset_value else "!"
    return show(enable), f"{register[1]}/{register[2]} = {polarity}{REGISTER}", table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--upf", required=True)
    parser.add_argument("--rtl", required=True, help="folder with eoc_clamp.sv and recife_eoc.sv")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)

    for path in (arguments.upf, arguments.netlist, arguments.liberty,
                 os.path.join(arguments.rtl, f"{CLAMP_MODULE}.sv"), os.path.join(arguments.rtl, f"{TOP}.sv")):
        report(os.path.isfile(path), f"file {path} {'exists' if os.path.isfile(path) else 'is missing'}")

    # upf strategies
    strategies = {}
    try:
        found = read_upf(arguments.upf)
        report(True, f"upf: {len(found)} set_isolation strategies in {arguments.upf}")
        for strategy in found:
            domain = single(strategy, "-domain")
            if domain in strategies or domain not in [f"PD_Q{quadrant}" for quadrant in QUADRANTS]:
                report(False, f"upf: strategy {strategy['name']} has domain {domain}, not a single PD_Q0..PD_Q3")
            strategies[domain] = strategy
    except (Problem, OSError, subprocess.SubprocessError) as error:
        report(False, f"upf: {error}")
    for quadrant in QUADRANTS:
        strategy = strategies.get(f"PD_Q{quadrant}")
        if not strategy:
            report(False, f"upf PD_Q{quadrant}: no set_isolation strategy")
            continue
        clamp_value = single(strategy, "-clamp_value")
        count = len(strategy["instances"])
        report(clamp_value == "0" and count == WIDTH,
               f"upf PD_Q{quadrant}: {strategy['name']} clamp value {clamp_value}, {count} instances "
               f"(signal {single(strategy, '-isolation_signal')}, sense {single(strategy, '-isolation_sense')})")

    try:
        cells = read_liberty(arguments.liberty)
        report(CELL in cells, f"liberty: {len(cells)} cells, {CELL} {'present' if CELL in cells else 'missing'}")
    except (Problem, OSError) as error:
        cells = None
        report(False, f"liberty: {error}")

    # rtl and sense
    try:
        label, gate_instance, enable_net, reset_value = clamp_gate(os.path.join(arguments.rtl, f"{CLAMP_MODULE}.sv"))
        report(True, f"rtl: pin {ENABLE_PIN} of {CLAMP_MODULE} {label}[i].{gate_instance} is net {enable_net}, "
                     f"{REGISTER} resets to {reset_value}")
        top_body = module_body(os.path.join(arguments.rtl, f"{TOP}.sv"), TOP)
    except (Problem, OSError) as error:
        report(False, f"rtl: {error}")
        label = None
    for quadrant in QUADRANTS:
        strategy = strategies.get(f"PD_Q{quadrant}")
        if not strategy or not label:
            report(False, f"rtl PD_Q{quadrant}: nothing to compare")
            continue
        clamp = f"u_clamp_{quadrant}"
        placed = re.search(rf"\b{CLAMP_MODULE}\s*(#\s*\(.*?\)\s*)?{clamp}\s*\(", top_body, re.S)
        report(bool(placed), f"rtl PD_Q{quadrant}: {clamp} {'is' if placed else 'is not'} an {CLAMP_MODULE} instance in {TOP}")
        signal = single(strategy, "-isolation_signal")
        wanted = f"{clamp}/{enable_net}"
        report(signal == wanted, f"rtl PD_Q{quadrant}: isolation signal {signal}, "
                                 f"pin {ENABLE_PIN} of the clamp gates is {wanted}")
        expected = {f"{clamp}/{label}[{index}].{gate_instance}" for index in range(WIDTH)}
        listed = {instance for instance, port in strategy["instances"]}
        report(listed == expected, f"rtl PD_Q{quadrant}: instance list "
                                   f"{'matches' if listed == expected else 'differs from'} "
                                   f"{clamp}/{label}[0..{WIDTH - 1}].{gate_instance}")
        try:
            if cells is None:
                raise Problem("no Liberty")
            sense = clamp_sense(cells, int(single(strategy, "-clamp_value")))
            given = single(strategy, "-isolation_sense")
            report(given == sense, f"rtl PD_Q{quadrant}: sense {given}, {CELL} with clamp value "
                                   f"{single(strategy, '-clamp_value')} clamps while {ENABLE_PIN} is {sense}")
        except (Problem, TypeError, ValueError) as error:
            report(False, f"rtl PD_Q{quadrant}: cannot derive the sense ({error})")

    # netlist gates and enable cones
    try:
        netlist = read_netlist(arguments.netlist)
        cone = Cone(netlist, cells) if cells else None
        report(cone is not None, f"netlist: {len(netlist['instances'])} instances in {TOP}"
                                 + ("" if cone else ", no Liberty to evaluate them"))
    except (Problem, OSError, RecursionError) as error:
        report(False, f"netlist: {error}")
        cone = None
    for quadrant in QUADRANTS:
        strategy = strategies.get(f"PD_Q{quadrant}")
        if not strategy or not cone or not label:
            report(False, f"netlist PD_Q{quadrant}: nothing to check")
            continue
        instances = netlist["instances"]
        listed = [(instance.replace("/", "."), port) for instance, port in strategy["instances"]]
        clamp_gates = {name for name, (cell_name, pins) in instances.items()
                       if name.startswith(f"u_clamp_{quadrant}.") and cell_name == CELL}
        missing = clamp_gates - {name for name, port in listed}
        report(not missing, f"netlist PD_Q{quadrant}: {len(clamp_gates)} {CELL} in u_clamp_{quadrant}, "
                            f"{len(missing)} of them not in the UPF list")
        nets, registers, failures = set(), set(), 0
        for name, port in listed:
            try:
                if name not in instances or instances[name][0] != CELL:
                    raise Problem(f"is {instances[name][0] if name in instances else 'missing'}, not {CELL}")
                if port != output_pin(cells, CELL):
                    raise Problem(f"port {port} is not the output of {CELL}")
                net, register, table = check_gate(cone, quadrant, name, reset_value)
                nets.add(net)
                registers.add(register)
            except (Problem, RecursionError) as error:
                failures += 1
                report(False, f"netlist PD_Q{quadrant}: {name} {error}")
        if failures or not listed:
            continue
        report(True, f"netlist PD_Q{quadrant}: {len(listed)} gates are {CELL} with B = !isolated | scan_mode "
                     f"(B nets {', '.join(sorted(nets))}, register {', '.join(sorted(registers))})")
        report(True, f"netlist PD_Q{quadrant}: scan override {truth_table(table)}, "
                     f"so scan_mode high holds B high and the clamps open")

    if problems:
        print(f"UPF ISOLATION FAIL: {problems} problem{'' if problems == 1 else 's'}")
        return 1
    print("UPF ISOLATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
