#!/usr/bin/env python3
# usage: power_classes.py LEVEL FINAL_DEF INSTANCES_TSV
# a level's instance power by clock class, from sign-off's power table and the final DEF
import collections
import re
import sys

OUTPUTS = {"X", "Y", "GCLK", "Q"}


def read_def(path):
    cells = {}
    pin_net = {}
    drivers = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
                continue
            if text.startswith("NETS"):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    net = name.replace("\\", "")
                    text = text[2 + len(name):]
                if net is None:
                    continue
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    inst, pin = match.group(1).replace("\\", ""), match.group(2)
                    if inst == "PIN":
                        continue
                    pin_net[(inst, pin)] = net
                    if pin in OUTPUTS:
                        drivers[net] = (inst, pin)
                if text.endswith(";"):
                    net = None
    if not cells or not pin_net:
        sys.exit(f"power classes: no components or nets read from {path}")
    return cells, pin_net, drivers


def is_gate(cell):
    return "lgcp" in cell


def is_register(cell):
    return re.match(r"sg13g2_(s?df|dll|dlh)", cell) is not None


def is_macro(cell):
    return not cell.startswith("sg13g2_")


def is_clock_buffer(name, cell):
    return re.match(r"sg13g2_(buf|inv)_", cell) is not None and re.match(r"(clkbuf|clkload|clk_)", name) is not None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_classes.py LEVEL FINAL_DEF INSTANCES_TSV")
    level, def_path, table_path = sys.argv[1:]
    cells, pin_net, drivers = read_def(def_path)

    power = {}
    with open(table_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power classes: unexpected header in {table_path}: {header}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            power[words[0]] = float(words[-1])
    missing = [name for name in cells if name not in power and not cells[name].startswith("sg13g2_fill")]
    if len(missing) > len(cells) // 100:
        sys.exit(f"power classes: {len(missing)} instances of the DEF have no power in {table_path}")

    def source(net):
        """the gate or port behind a clock net, through buffers and inverters"""
        while net in drivers:
            inst, _ = drivers[net]
            cell = cells[inst]
            if is_gate(cell):
                return "gate"
            if re.match(r"sg13g2_(buf|inv|dlygate)", cell) and (inst, "A") in pin_net:
                net = pin_net[(inst, "A")]
                continue
            return "logic"
        return "free"

    classes = collections.OrderedDict((key, [0, 0.0]) for key in (
        "registers on the free clock", "gated registers", "clock gates, free clock pin",
        "clock gates behind gates", "clock buffers above the gates", "clock buffers behind gates",
        "SRAMs", "other logic"))
    for name, cell in cells.items():
        if cell.startswith("sg13g2_fill") or cell == "sg13g2_antennanp":
            continue
        watts = power.get(name, 0.0)
        if is_register(cell):
            net = pin_net.get((name, "CLK")) or pin_net.get((name, "GATE_N")) or pin_net.get((name, "GATE"))
            key = "gated registers" if net and source(net) == "gate" else "registers on the free clock"
        elif is_gate(cell):
            net = pin_net.get((name, "CLK"))
            key = "clock gates behind gates" if net and source(net) == "gate" else "clock gates, free clock pin"
        elif is_clock_buffer(name, cell):
            net = pin_net.get((name, "A"))
            key = "clock buffers behind gates" if net and source(net) == "gate" else "clock buffers above the gates"
        elif is_macro(cell):
            key = "SRAMs" if cell.startswith("RM_") else None
            if key is None:
                continue
        else:
            key = "other logic"
        classes[key][0] += 1
        classes[key][1] += watts

    total = sum(value[1] for value in classes.values())
    registers = classes["registers on the free clock"][0] + classes["gated registers"][0]
    print(f"level {level}")
    for key, (count, watts) in classes.items():
        print(f"{key:32s} {count:7d} {watts * 1e3:8.3f} mW")
    print(f"{'own cells in all':32s} {'':7s} {total * 1e3:8.3f} mW")
    print(f"gating ratio {classes['gated registers'][0] / registers:.3f} of {registers} registers")


if __name__ == "__main__":
    main()
