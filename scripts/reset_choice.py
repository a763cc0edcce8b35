#!/usr/bin/env python3
"""Builds the scan bypass of each reset synchronizer in a synthesized netlist as one multiplexer cell.

eoc_reset_sync chooses its output as scan_mode ? rst_async_n : second_stage. Synthesis may build a
choice before the clear pins of registers of gates with a consensus term (rst_async_n AND
second_stage), so that the choice cannot glitch when its select and an arm change together. Through
that term the raw reset reaches the clear pin of every register of the domain in functional mode,
and sign-off's reset crossing check requires the raw reset to reach only the synchronizer. This
script finds, for each synchronizer, the gates whose inputs are only the raw reset, scan_mode, the
second stage and each other, works out the function of each of their outputs from the cells'
Liberty functions, puts one sg13g2_mux2_1 in their place for every load outside them, and removes
the gates that no longer drive anything. The multiplexer can glitch only while scan_mode changes,
which happens at a change of test mode alone.

A synchronizer whose choice already is one multiplexer cell selected by scan_mode is left as it is.
The script stops with an error when a synchronizer's raw reset reaches any other gate and no output
of the gates carries the choice or its complement, and when the netlist holds no synchronizer."""

import argparse
import itertools
import re
import sys

MUX_CELL = "sg13g2_mux2_1"
INV_CELL = "sg13g2_inv_2"
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl(?!ygate)|slgcp|lgcp|sighold|tie|decap|fill|antenna)")


def liberty_functions(path):
    """cell -> {output pin: function text}, and cell -> set of input pins."""
    with open(path) as handle:
        text = handle.read()
    starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)]
    functions, inputs = {}, {}
    for index, start in enumerate(starts):
        body = text[start:starts[index + 1] if index + 1 < len(starts) else len(text)]
        name = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", body).group(1)
        outs, ins = {}, set()
        for pin, pin_body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "output" and function:
                outs[pin] = function.group(1)
            elif direction and direction.group(1) == "input":
                ins.add(pin)
        functions[name] = outs
        inputs[name] = ins
    return functions, inputs


def evaluate(function, values):
    """Evaluates a Liberty function (!, * or &, + or |, ^, parentheses, 0, 1, pin names)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced {function}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    value = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {function}")
    return value


def parse(text):
    """Instances of a flat structural module: list of [cell, name, {pin: net}, start, end]."""
    instances = []
    for match in re.finditer(r"\n[ \t]*(\w+)[ \t]+(\\\S+[ \t]|[\w$.\[\]]+)[ \t]*\((.*?)\);", text, re.S):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        instances.append([match.group(1), match.group(2).strip(), pins, match.start(), match.end()])
    return instances


def written(net):
    """A net as the netlist writes it: an escaped name ends in a space."""
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output", help="the netlist with the multiplexers, or with --plan the edits as a table")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", action="store_true",
                        help="write the edits (mux, choice, inverse, remove lines) for a layout database")
    parser.add_argument("--scan", default="scan_mode", help="the scan mode port")
    arguments = parser.parse_args()

    functions, cell_inputs = liberty_functions(arguments.liberty)
    with open(arguments.netlist) as handle:
        text = handle.read()
    header = text[:text.index(";", text.index("module "))]
    ports = set(re.findall(r"[\w$]+", header.split("(", 1)[1]))
    instances = parse(text)
    loads = {}
    for instance in instances:
        cell, name, pins = instance[:3]
        for pin, net in pins.items():
            if pin not in functions.get(cell, {}):
                loads.setdefault(net, []).append((instance, pin))

    syncs = {}
    for instance in instances:
        match = re.match(r"^\\?(.*reset_sync)\.second_stage\$", instance[1])
        if match:
            syncs[match.group(1)] = instance
    if not syncs:
        sys.exit(f"reset_choice: no reset synchronizer (NAME.second_stage register) in {arguments.netlist}")

    removed, added, plan = set(), [], []
    for prefix, register in sorted(syncs.items()):
        second, raw, scan = register[2]["Q"], register[2]["RESET_B"], arguments.scan
        sources = [raw, scan, second]
        # the gates whose inputs are only the three sources and each other's outputs
        cone, in_cone, nets = [], set(), set(sources)
        grown = True
        while grown:
            grown = False
            for instance in instances:
                cell, name, pins = instance[:3]
                if id(instance) in in_cone or SEQUENTIAL.match(cell) or not functions.get(cell):
                    continue
                ins = [net for pin, net in pins.items() if pin in cell_inputs[cell]]
                if ins and all(net in nets for net in ins):
                    cone.append(instance)
                    in_cone.add(id(instance))
                    nets.update(net for pin, net in pins.items() if pin in functions[cell])
                    grown = True
        # the function of every net of these gates over (raw reset, scan_mode, second stage)
        table = {}
        for bits in itertools.product((0, 1), repeat=3):
            value = dict(zip(sources, bits))
            pending = list(cone)
            while pending:
                progress = False
                for instance in list(pending):
                    cell, name, pins = instance[:3]
                    ins = {pin: net for pin, net in pins.items() if pin in cell_inputs[cell]}
                    if all(net in value for net in ins.values()):
                        for pin, function in functions[cell].items():
                            if pin in pins:
                                value[pins[pin]] = evaluate(function, {p: value[n] for p, n in ins.items()})
                        pending.remove(instance)
                        progress = True
                if not progress:
                    sys.exit(f"reset_choice: {prefix}: a loop among the gates of the choice")
            for net, bit in value.items():
                table.setdefault(net, []).append(bit)
        combos = list(itertools.product((0, 1), repeat=3))
        choice = [rst if sel else sec for rst, sel, sec in combos]
        inverse = [1 - bit for bit in choice]

        def reads_raw(net):
            return any(table[net][i] != table[net][j] for i, a in enumerate(combos) for j, b in enumerate(combos)
                       if a[1:] == b[1:] and a[0] != b[0])

        # buffers and inverters of the finished choice stay as the synthesis built its tree
        ends = {net for net in table if table[net] in (choice, inverse)}
        tree = []
        for instance in list(cone):
            cell, name, pins = instance[:3]
            ins = [net for pin, net in pins.items() if pin in cell_inputs[cell]]
            if all(net in ends for net in ins):
                cone.remove(instance)
                in_cone.discard(id(instance))
                tree.append(instance)
        selects = [rst * 0 + sel for rst, sel, sec in itertools.product((0, 1), repeat=3)]
        raw_gates = [instance for instance in cone if raw in instance[2].values()]
        if all(instance[0].startswith("sg13g2_mux2") and table.get(instance[2].get("S")) == selects
               and instance[2].get("A1") == raw for instance in raw_gates):
            print(f"reset_choice: {prefix}: the choice is one multiplexer cell "
                  f"({', '.join(i[1] for i in raw_gates) or 'none'}), left as it is")
            plan.append(("keep", prefix))
            continue
        base = f"\\{prefix}.bypass"
        mux_net, inv_net = base + "_choice", base + "_choice_n"
        moved, kinds, moved_list = 0, set(), []
        cone_nets = {net for instance in cone for pin, net in instance[2].items() if pin in functions[instance[0]]}
        for net in sorted(cone_nets - set(sources)):
            far = [(instance, pin) for instance, pin in loads.get(net, []) if id(instance) not in in_cone]
            if net in ports:
                sys.exit(f"reset_choice: {prefix}: net {net} of the choice's gates is a port")
            if not far:
                continue
            if table[net] == choice:
                new = mux_net
            elif table[net] == inverse:
                new = inv_net
            elif reads_raw(net):
                sys.exit(f"reset_choice: {prefix}: net {net} depends on the raw reset, has loads outside the "
                         f"choice's gates, and is neither the choice nor its complement")
            else:
                continue
            kinds.add(new)
            moved_list.append((net, new))
            for instance, pin in far:
                instance[2][pin] = new
                loads.setdefault(new, []).append((instance, pin))
                moved += 1
            loads[net] = [(instance, pin) for instance, pin in loads[net] if id(instance) in in_cone]
        if not kinds:
            sys.exit(f"reset_choice: {prefix}: the raw reset reaches {', '.join(i[1] for i in raw_gates)} and no "
                     f"net carries the choice")
        moved_nets = [(("choice" if new == mux_net else "inverse"), net) for net, new in moved_list]
        added.append((MUX_CELL, base + "_mux", {"X": mux_net, "A0": second, "A1": raw, "S": scan}))
        if inv_net in kinds:
            added.append((INV_CELL, base + "_inv", {"Y": inv_net, "A": mux_net}))
        # gates of the choice and of its tree that now drive nothing go, and then those that drove only them
        gone = []
        dropped = True
        while dropped:
            dropped = False
            for instance in cone + tree:
                if id(instance) in removed:
                    continue
                cell, name, pins = instance[:3]
                outs = [net for pin, net in pins.items() if pin in functions[cell]]
                if all(net not in ports and not [1 for i, p in loads.get(net, []) if id(i) not in removed]
                       for net in outs):
                    removed.add(id(instance))
                    gone.append(instance)
                    dropped = True
        left = [instance[1] for instance in raw_gates if id(instance) not in removed]
        if left:
            sys.exit(f"reset_choice: {prefix}: the raw reset still reaches {', '.join(left)}")
        # the select as the removed gates read it (a buffered scan_mode in a layout)
        reads = sorted(net for instance in gone for pin, net in instance[2].items()
                       if pin in cell_inputs[instance[0]] and table.get(net) == selects)
        select = reads[0] if reads else scan
        added[-2 if inv_net in kinds else -1][2]["S"] = select
        plan.append(("mux", prefix, second, raw, select))
        plan.extend((kind, prefix, net) for kind, net in moved_nets)
        plan.extend(("remove", prefix, instance[1]) for instance in gone)
        print(f"reset_choice: {prefix}: {len(gone)} gates ({', '.join(sorted(set(i[0] for i in gone)))}) replaced by "
              f"{MUX_CELL} {base[1:]}_mux{' and an inverter' if inv_net in kinds else ''}, {moved} loads moved")

    if arguments.plan:
        with open(arguments.output, "w") as handle:
            for row in plan:
                handle.write("\t".join(item.lstrip("\\") for item in row) + "\n")
        return

    pieces, last = [], 0
    for instance in instances:
        cell, name, pins, start, end = instance
        pieces.append(text[last:start])
        if id(instance) not in removed:
            original = text[start:end]
            if all(f".{pin}({written(net)})" in original for pin, net in pins.items()):
                pieces.append(original)
            else:
                body = ",\n".join(f"    .{pin}({written(net)})" for pin, net in pins.items())
                pieces.append(f"\n  {cell} {written(name)} (\n{body}\n  );")
        last = end
    pieces.append(text[last:])
    output = "".join(pieces)
    if added:
        blocks = []
        for cell, name, pins in added:
            body = ",\n".join(f"    .{pin}({written(net)})" for pin, net in pins.items())
            blocks.append(f"  {cell} {written(name)} (\n{body}\n  );")
        at = output.rindex("\nendmodule")
        output = output[:at] + "\n" + "\n".join(blocks) + output[at:]
        wires = sorted({pins.get("X", pins.get("Y")) for cell, name, pins in added})
        at = output.index(";\n", output.index("module ")) + 2
        output = output[:at] + "".join(f"  wire {written(wire)};\n" for wire in wires) + output[at:]
    with open(arguments.output, "w") as handle:
        handle.write(output)


if __name__ == "__main__":
    main()
