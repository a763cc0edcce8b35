#!/usr/bin/env python3
"""Floorplan and scan check of the placed levels against the specification's Floorplan and Scan sections."""

import argparse
import collections
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(KIT, "sg13g2_sram", "lef", SRAM + ".lef")]

# Utilization is the placed area over the partition's outline, and for the top center over the span
# between Q1 and Q2 at the partitions' height. It must come within half a point of 62% at detailed
# placement. Above 70%, after the clock tree and repair, the router runs out of tracks beside the
# SRAMs' one-sided pins (the top center reached 70% in the reviewed plan).
UTILIZATION_TARGET = 0.62
UTILIZATION_TOLERANCE = 0.005
ROUTABLE_MAX = 0.70
CHANNEL_MAX_UM = 30.0
INTERFACE_HEIGHT_UM = 120.0
REGIONS = 16
QUADRANT_REGIONS = 4
EDGE_TOLERANCE_UM = 1.0
CLOCK_PIN_TOLERANCE_UM = 30.0
SRAM_CENTRE_TOLERANCE_UM = 1.0
TRACK_UM = 0.48
TAP_NEIGHBOUR_UM = 60.0
SIGNAL_TOP_LAYER = "Metal5"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
# scan outputs leave through the AND gate that holds them low outside scan mode
SCAN_OUT_PATH = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*|and2)_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|filler)")
SYNCHRONIZER = re.compile(r"_sync\.")


def unescape(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.size, self.kind, self.pins = {}, {}, {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
                elif macro and words[0] == "CLASS":
                    self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = {"direction": None, "rects": []}
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin]["direction"] = words[1]
                elif macro and pin and words[0] == "RECT":
                    self.pins[macro][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
                elif macro and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None


class Def:
    """The parts of a DEF that the checks read: outline, components, pins, blockages and net connections."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = collections.defaultdict(list)
        self.pin_net = {}
        self.nets = {}
        self.net_layers = collections.defaultdict(set)
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for statement in self.section(text, "COMPONENTS"):
            self.component(statement)
        for statement in self.section(text, "PINS"):
            self.pin(statement)
        for statement in self.section(text, "NETS"):
            self.net(statement)

    @staticmethod
    def section(text, name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not found:
            return []
        return [part.strip() for part in found.group(1).split(";") if part.strip().startswith("-")]

    def component(self, statement):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if place:
            origin = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
            self.components[name] = (master, origin, place.group(4))
        else:
            self.components[name] = (master, None, None)

    def pin(self, statement):
        words = statement.split()
        name = unescape(words[1])
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        self.pin_net[name] = (unescape(net.group(1)) if net else name, use.group(1) if use else "SIGNAL",
                              direction.group(1) if direction else "INPUT")
        ports = re.split(r"\+\s*PORT\b", statement)
        for port in ports[1:] if len(ports) > 1 else ports:
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?(?:SPACING\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
            box = (x, y, x, y)
            if layer:
                corners = [int(value) / self.units for value in layer.groups()[1:]]
                box = self.turn_box(corners, place.group(3), x, y)
            self.pins[name].append((layer.group(1) if layer else None, box))

    @staticmethod
    def turn_box(corners, orient, x, y):
        x1, y1, x2, y2 = corners
        turned = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
                  "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2), "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1)}[orient]
        return (x + turned[0], y + turned[1], x + turned[2], y + turned[3])

    def net(self, statement):
        words = statement.split()
        name = unescape(words[1])
        head = statement.split("+", 1)[0]
        self.nets[name] = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement):
            self.net_layers[name].add(layer)

    def box(self, name, lef, size=None):
        master, origin, orient = self.components[name]
        width, height = size or lef.size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (origin[0], origin[1], origin[0] + width, origin[1] + height)

    def pin_box(self, name):
        return self.pins[name][0][1]

    def edge(self, box):
        """The die edge that a pin's shape touches."""
        x1, y1, x2, y2 = self.die
        for side, distance in (("bottom", box[1] - y1), ("top", y2 - box[3]), ("left", box[0] - x1), ("right", x2 - box[2])):
            if distance <= EDGE_TOLERANCE_UM:
                return side
        return "inside"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, group, ok, text):
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {group}: {text}")

    def note(self, group, text):
        print(f"     {group}: {text}")


def latest_placed(level):
    """The DEF of the latest stage from detailed placement on."""
    found = []
    for path in glob.glob(os.path.join(ROOT, "build", level, "*.def")):
        stage = re.match(r"(\d+)_", os.path.basename(path))
        if stage and int(stage.group(1)) >= 6:
            found.append((int(stage.group(1)), path))
    return max(found)[1] if found else None


def detail_placed(level):
    path = os.path.join(ROOT, "build", level, "6_detail_place.def")
    return path if os.path.exists(path) else None


def chain_report(level):
    found = glob.glob(os.path.join(ROOT, "build", level, "**", "scan_chains.tsv"), recursive=True)
    return max(found, key=os.path.getmtime) if found else None


def std_cells(layout, lef):
    for name, (master, origin, orient) in layout.components.items():
        if origin is None or master not in lef.size or PHYSICAL.match(master):
            continue
        if lef.kind.get(master, "").startswith("CORE") and "SPACER" not in lef.kind[master] and "ANTENNA" not in lef.kind[master]:
            yield name, layout.box(name, lef)


def macros_of(layout, master):
    return sorted(name for name, (cell, _, _) in layout.components.items() if cell == master)


def used_share(region, layout, lef, sizes):
    used = 0.0
    for name, (master, origin, orient) in layout.components.items():
        if origin is None or PHYSICAL.match(master) or master == "eoc_quadrant":
            continue
        if master not in lef.size and master not in sizes:
            continue
        if master in lef.kind and not (lef.kind[master].startswith("CORE") or lef.kind[master].startswith("BLOCK")):
            continue
        if master in lef.kind and ("SPACER" in lef.kind[master] or "ANTENNA" in lef.kind[master]):
            continue
        box = layout.box(name, lef, sizes.get(master))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
            used += area(box)
    return used / area(region)


def check_utilization(report, label, region, placed, final, lef, sizes, only):
    """The target holds at detailed placement, the routability bound on the latest stage."""
    if "utilization" in only and placed is None:
        report.result("utilization", False, f"{label}: no detailed-placement DEF to measure")
    elif "utilization" in only:
        share = used_share(region, placed, lef, sizes)
        report.result("utilization", abs(share - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE + 1e-9,
                      f"{label} {share:.1%} of {area(region) / 1e6:.3f} mm2 at detailed placement "
                      f"(target {UTILIZATION_TARGET:.0%} within {UTILIZATION_TOLERANCE * 100:.1f} points)")
    latest = final if final is not None else placed
    if "routability" in only and latest is None:
        report.result("routability", False, f"{label}: no placed DEF to measure")
    elif "routability" in only:
        share = used_share(region, latest, lef, sizes)
        report.result("routability", share <= ROUTABLE_MAX,
                      f"{label} {share:.1%} in {os.path.basename(latest.path)} (at most {ROUTABLE_MAX:.0%})")


def check_keepouts(report, label, layout, lef, halo):
    cells = list(std_cells(layout, lef))
    for name in macros_of(layout, SRAM):
        box = layout.box(name, lef)
        kept = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        inside = [cell for cell, cell_box in cells if overlap(cell_box, kept)]
        report.result("keepouts", not inside, f"{label} {name}: {len(inside)} cells within the {halo:g} um halo"
                      + (f", such as {inside[0]}" if inside else ""))


def pins_down(layout, lef, name):
    """Whether the macro's signal pins face the bottom of its placed outline."""
    master, origin, orient = layout.components[name]
    width, height = lef.size[master]
    ys = []
    for pin in lef.pins[master].values():
        if pin["direction"] in ("INPUT", "OUTPUT", "INOUT"):
            for rect in pin["rects"]:
                ys.append((rect[1] + rect[3]) / 2)
    if not ys:
        return None
    low_in_view = sum(ys) / len(ys) < height / 2
    return low_in_view == (orient in ("N", "FN"))


def pins_open(layout, lef, name, others, clearance):
    """Whether the side of the macro that holds its signal pins faces open area: no other macro within the
    clearance in front of it."""
    box = layout.box(name, lef)
    down = pins_down(layout, lef, name)
    if down is None:
        return False
    front = (box[0], box[1] - clearance, box[2], box[1]) if down else (box[0], box[3], box[2], box[3] + clearance)
    return not any(overlap(front, layout.box(other, lef)) for other in others if other != name)


def check_quadrant(report, layout, placed, lef, halo, only):
    die = layout.die
    quarter = (die[2] - die[0]) / QUADRANT_REGIONS
    if only & {"utilization", "routability"}:
        check_utilization(report, "eoc_quadrant", die, placed, layout, lef, {}, only)
    if "keepouts" in only:
        check_keepouts(report, "eoc_quadrant", layout, lef, halo)

    if "macros" in only:
        srams = macros_of(layout, SRAM)
        report.result("macros", len(srams) == 4, f"eoc_quadrant has {len(srams)} SRAMs (4 expected)")
        for name in srams:
            orient = layout.components[name][2]
            report.result("macros", bool(pins_down(layout, lef, name)), f"eoc_quadrant {name} placed {orient}, pins "
                          + ("down" if pins_down(layout, lef, name) else "not down"))
        for name in srams:
            region = re.search(r"region\D*(\d+)", name)
            box = layout.box(name, lef)
            if region:
                middle = die[0] + (int(region.group(1)) + 0.5) * quarter
                offset = centre(box)[0] - middle
                report.result("macros", abs(offset) <= SRAM_CENTRE_TOLERANCE_UM,
                              f"eoc_quadrant {name} {offset:+.2f} um from the middle of its quarter at x {middle:.2f}")
            else:
                report.result("macros", False, f"eoc_quadrant {name} has no region index")

    if "pins" in only:
        matrix = collections.defaultdict(list)
        misplaced = []
        for name in layout.pins:
            if layout.pin_net[name][1] != "SIGNAL":
                continue
            point = centre(layout.pin_box(name))
            side = layout.edge(layout.pin_box(name))
            bit = re.match(r"(mx_valid|mx_ready|mx_data)\[(\d+)\]$", name)
            if bit:
                region = int(bit.group(2)) // (32 if bit.group(1) == "mx_data" else 1)
                matrix[region].append(point[0])
                span = (die[0] + quarter * region, die[0] + quarter * (region + 1))
                if side != "top" or not span[0] <= point[0] <= span[1]:
                    misplaced.append(f"{name} on the {side} edge at x {point[0]:.1f} (region span {span[0]:g} to {span[1]:g})")
            elif name == "clk":
                middle = (die[0] + die[2]) / 2
                if side != "bottom" or abs(point[0] - middle) > CLOCK_PIN_TOLERANCE_UM:
                    misplaced.append(f"clk on the {side} edge at x {point[0]:.1f} (middle of the bottom edge expected)")
            elif side != "right" or point[1] - die[1] > INTERFACE_HEIGHT_UM:
                misplaced.append(f"{name} on the {side} edge at y {point[1]:.1f} (east edge below {INTERFACE_HEIGHT_UM:g} um expected)")
        report.result("pins", not misplaced, f"eoc_quadrant: {len(layout.pins)} pins, "
                      + ("all on their edges and spans" if not misplaced else f"{len(misplaced)} misplaced: " + "; ".join(misplaced[:4])))
        ordered = all(max(matrix[region]) < min(matrix[region + 1]) for region in range(3) if matrix[region] and matrix[region + 1])
        report.result("pins", len(matrix) == 4 and ordered, f"eoc_quadrant matrix pins of {len(matrix)} regions, in region order: {ordered}")


def check_top(report, top, placed, quadrant, lef, halo, only):
    quadrant_size = (quadrant.die[2] - quadrant.die[0], quadrant.die[3] - quadrant.die[1])
    sizes = {"eoc_quadrant": quadrant_size}
    blocks = {}
    for name in macros_of(top, "eoc_quadrant"):
        number = re.search(r"(\d+)$", name)
        blocks[int(number.group(1))] = (name, top.box(name, lef, quadrant_size))
    if sorted(blocks) != [0, 1, 2, 3]:
        report.result("macros", False, f"recife_eoc has quadrants {sorted(blocks)} (0 to 3 expected)")
        return
    q = {number: box for number, (name, box) in blocks.items()}
    bottom, top_edge = q[0][1], q[0][3]
    center = (q[1][2], bottom, q[2][0], top_edge)

    if only & {"utilization", "routability"}:
        check_utilization(report, "recife_eoc top center", center, placed, top, lef, sizes, only)
    if "keepouts" in only:
        check_keepouts(report, "recife_eoc", top, lef, halo)
        middle = (center[1] + center[3]) / 2
        high = [name for name in macros_of(top, SRAM) if top.box(name, lef)[3] > middle]
        report.result("keepouts", not high, f"recife_eoc upper band of the top center (above y {middle:.1f}) "
                      + ("holds no macro" if not high else "holds " + ", ".join(high)))

    if "channels" in only:
        cells = list(std_cells(top, lef))
        for left, right in ((0, 1), (2, 3)):
            channel = (q[left][2], bottom, q[right][0], top_edge)
            width = channel[2] - channel[0]
            report.result("channels", 0 < width <= CHANNEL_MAX_UM, f"channel Q{left}-Q{right} {width:.2f} um wide (at most {CHANNEL_MAX_UM:g})")
            inside = [name for name, box in cells if overlap(box, channel)]
            report.result("channels", not inside, f"channel Q{left}-Q{right} holds {len(inside)} cells" + (f", such as {inside[0]}" if inside else ""))

    if "macros" in only:
        for number, wanted in ((0, "N"), (1, "N"), (2, "FN"), (3, "FN")):
            name = blocks[number][0]
            orient = top.components[name][2]
            report.result("macros", orient == wanted, f"{name} placed {orient} ({wanted} expected)")
        srams = macros_of(top, SRAM)
        report.result("macros", len(srams) == 4, f"recife_eoc has {len(srams)} link FIFO SRAMs (4 expected)")
        for name in srams:
            down = pins_down(top, lef, name)
            open_side = pins_open(top, lef, name, srams, 2 * halo)
            box = top.box(name, lef)
            inside = center[0] <= box[0] and box[2] <= center[2] and center[1] <= box[1] and box[3] <= center[3]
            report.result("macros", open_side and inside, f"recife_eoc {name} placed {top.components[name][2]}, pins "
                          + ("down" if down else "up") + (" into open area" if open_side else " against another SRAM")
                          + (", in the top center" if inside else ", outside the top center"))

    if "pins" in only:
        matrix = collections.defaultdict(list)
        misplaced = []
        for name in top.pins:
            if top.pin_net[name][1] != "SIGNAL":
                continue
            point = centre(top.pin_box(name))
            side = top.edge(top.pin_box(name))
            bit = re.match(r"(mx_valid|mx_ready|mx_data)\[(\d+)\]$", name)
            if bit:
                region = int(bit.group(2)) // (32 if bit.group(1) == "mx_data" else 1)
                matrix[region].append(point[0])
                column_span = (top.die[2] - top.die[0]) / REGIONS
                span = (top.die[0] + column_span * region, top.die[0] + column_span * (region + 1))
                if side != "top" or not span[0] <= point[0] <= span[1]:
                    misplaced.append(f"{name} on the {side} edge at x {point[0]:.1f} (columns {span[0]:.1f} to {span[1]:.1f})")
            elif side != "bottom" or not center[0] <= point[0] <= center[2]:
                misplaced.append(f"{name} on the {side} edge at x {point[0]:.1f} (bottom edge of the top center expected)")
        report.result("pins", not misplaced, f"recife_eoc: {len(top.pins)} pins, "
                      + ("all on their edges and spans" if not misplaced else f"{len(misplaced)} misplaced: " + "; ".join(misplaced[:4])))
        ordered = all(max(matrix[region]) < min(matrix[region + 1]) for region in range(15) if matrix[region] and matrix[region + 1])
        report.result("pins", len(matrix) == 16 and ordered, f"recife_eoc matrix pins of {len(matrix)} regions, in column order: {ordered}")

    if "taps" in only:
        taps = collections.defaultdict(list)
        for name, ports in top.pins.items():
            net, use, direction = top.pin_net[name]
            if use in ("POWER", "GROUND"):
                for layer, box in ports:
                    taps[net].append(box)
        spans = {"center": (center[0], center[2])}
        spans.update({f"Q{number}": (box[0], box[2]) for number, box in q.items()})
        wanted = {"VDD": {"center": 2, "Q0": 1, "Q1": 1, "Q2": 1, "Q3": 1}}
        wanted.update({f"VDD_Q{number}": {f"Q{number}": 4} for number in range(4)})
        for net, counts in wanted.items():
            found = collections.Counter()
            for box in taps.get(net, []):
                if top.edge(box) != "bottom":
                    found["off the bottom edge"] += 1
                    continue
                x = centre(box)[0]
                found[next((span for span, (low, high) in spans.items() if low <= x <= high), "outside every span")] += 1
            report.result("taps", dict(found) == counts, f"{net}: {dict(sorted(found.items())) or 'none'} ({counts} expected)")
        supply = [box for net in wanted for box in taps.get(net, [])]
        ground = [box for box in taps.get("VSS", []) if top.edge(box) == "bottom"]
        report.result("taps", len(ground) == len(supply) and len(ground) == len(taps.get("VSS", [])),
                      f"VSS: {len(ground)} pins on the bottom edge, for {len(supply)} supply taps")
        # each supply tap gets its own VSS tap, the nearest free one within reach
        lonely, free = [], sorted(centre(box)[0] for box in ground)
        for box in sorted(supply, key=lambda box: centre(box)[0]):
            x = centre(box)[0]
            near = [other for other in free if abs(other - x) <= TAP_NEIGHBOUR_UM]
            if near:
                free.remove(min(near, key=lambda other: abs(other - x)))
            else:
                lonely.append(f"x {x:.1f}")
        report.result("taps", not lonely, f"every supply tap has a VSS tap within {TAP_NEIGHBOUR_UM:g} um"
                      + (": none beside " + ", ".join(lonely[:4]) if lonely else ""))


def connections(layout, lef):
    """{net: driver} and {net: loads}, as (instance, pin) with 'PIN' for ports."""
    drivers, loads = {}, collections.defaultdict(list)
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if layout.pin_net.get(pin, (None, None, "INPUT"))[2] == "INPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
                continue
            master = layout.components.get(instance, (None,))[0]
            direction = lef.pins.get(master, {}).get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return drivers, loads


def net_of(layout):
    found = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            found[instance, pin] = net
    return found


def onward(layout, lef, loads, nets, net, through=PASS_THROUGH):
    """The loads of a net through buffers, delay cells and inverters, as (instance, pin), where the inversions
    on the way cancel out."""
    found, waiting, seen = [], [(net, 0)], set()
    while waiting:
        net, inverted = waiting.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for instance, pin in loads.get(net, []):
            master = layout.components.get(instance, (None,))[0]
            passes = master and pin == "A" and (through.match(master) or INVERTER.match(master))
            if passes:
                outputs = [name for name, data in lef.pins[master].items() if data["direction"] == "OUTPUT"]
                flip = inverted ^ bool(INVERTER.match(master))
                waiting += [(nets[instance, output], flip) for output in outputs if (instance, output) in nets]
            elif not inverted:
                found.append((instance, pin))
    return found


def check_chain_nets(report, label, layout, lef, chains):
    drivers, loads = connections(layout, lef)
    nets = net_of(layout)
    broken = []
    for chain, flops in sorted(chains.items()):
        net = layout.pin_net.get(f"scan_in[{chain}]", (None,))[0]
        for position, flop in enumerate(flops):
            if (flop, "SCD") not in onward(layout, lef, loads, nets, net):
                broken.append(f"chain {chain} at position {position} ({flop})")
                break
            net = nets.get((flop, "Q"))
        else:
            if ("PIN", f"scan_out[{chain}]") not in onward(layout, lef, loads, nets, net, SCAN_OUT_PATH):
                broken.append(f"chain {chain} does not reach scan_out[{chain}]")
    report.result("chains", not broken, f"{label} chains follow the report in the layout" + (": " + "; ".join(broken[:4]) if broken else ""))


def read_chains(path):
    chains, clocks, owners = collections.defaultdict(list), collections.defaultdict(set), collections.defaultdict(set)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("level\t") or not line.strip():
                continue
            level, chain, clock, position, instance = line.rstrip("\n").split("\t")[:5]
            chains[int(chain)].append(instance)
            clocks[int(chain)].add(clock)
            owners[int(chain)].add(level)
    return chains, clocks, owners


def check_chains(report, levels, lef):
    plans = {"eoc_quadrant": {0: "clk", 1: "clk", 2: "clk", 3: "clk"}, "recife_eoc": {16: "clk", 17: "clk", 18: "pclk"}}
    total = 0
    for label, path, layout in levels:
        if not path or not os.path.exists(path):
            report.result("chains", False, f"{label}: no chain report (scan_stitch.tcl writes scan_chains.tsv)")
            continue
        chains, clocks, owners = read_chains(path)
        plan = plans[label]
        report.result("chains", sorted(chains) == sorted(plan), f"{label} chains {sorted(chains)} ({sorted(plan)} expected), from {os.path.relpath(path, ROOT)}")
        for chain, flops in sorted(chains.items()):
            one = len(clocks[chain]) == 1 and clocks[chain] == {plan.get(chain)} and owners[chain] == {label}
            stages = [flop for flop in flops if SYNCHRONIZER.search(flop)]
            report.result("chains", one and not stages, f"{label} chain {chain}: {len(flops)} flip-flops on {', '.join(sorted(clocks[chain]))}"
                          + (f", synchronizer stages {stages[:2]}" if stages else "") + ("" if one else f" ({plan.get(chain)} of {label} expected)"))
        by_clock = collections.defaultdict(list)
        for chain, flops in chains.items():
            by_clock[plan.get(chain)].append(len(flops))
        for clock, lengths in by_clock.items():
            report.result("chains", max(lengths) - min(lengths) <= 1, f"{label} chains on {clock} balanced: lengths {sorted(lengths)}")
        if layout is not None:
            check_chain_nets(report, label, layout, lef, chains)
        total += len(chains) * (4 if label == "eoc_quadrant" else 1)
    top = dict((label, layout) for label, path, layout in levels).get("recife_eoc")
    if top is not None:
        drivers, loads = connections(top, lef)
        nets = net_of(top)
        missing = []
        for number in range(4):
            name = f"u_quadrant_{number}"
            for local in range(4):
                chain = 4 * number + local
                entry = top.pin_net.get(f"scan_in[{chain}]", (None,))[0]
                if (name, f"scan_in[{local}]") not in onward(top, lef, loads, nets, entry):
                    missing.append(f"scan_in[{chain}] to {name}")
                leaving = nets.get((name, f"scan_out[{local}]"))
                if ("PIN", f"scan_out[{chain}]") not in onward(top, lef, loads, nets, leaving, SCAN_OUT_PATH):
                    missing.append(f"{name} to scan_out[{chain}]")
        report.result("chains", not missing, "quadrant chains pass the top from scan_in[4q+k] to scan_out[4q+k]"
                      + (": missing " + ", ".join(missing[:4]) if missing else ""))
    if len(levels) == 2:
        report.result("chains", total == 19, f"{total} chains in all (19 expected)")


def check_layers(report, layouts):
    settings = sorted(glob.glob(os.path.join(ROOT, "flow", "**", "*.tcl"), recursive=True))
    settings += sorted(glob.glob(os.path.join(ROOT, "flow", "**", "*.mk"), recursive=True))
    found = 0
    for path in settings:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                place = f"{os.path.relpath(path, ROOT)}:{number}"
                for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line if "set_routing_layers" in line else ""):
                    found += 1
                    ok = high in LAYERS and LAYERS.index(high) <= LAYERS.index(SIGNAL_TOP_LAYER)
                    report.result("layers", ok, f"{place} routes {kind} nets on {low} to {high} (up to {SIGNAL_TOP_LAYER})")
                for high in re.findall(r"MAX_ROUTING_LAYER\s*\??=\s*(\w+)", line):
                    found += 1
                    ok = high in LAYERS and LAYERS.index(high) <= LAYERS.index(SIGNAL_TOP_LAYER)
                    report.result("layers", ok, f"{place} MAX_ROUTING_LAYER {high} (up to {SIGNAL_TOP_LAYER})")
    report.result("layers", found > 0, f"{found} routing layer settings found in flow/")
    for label, layout in layouts:
        high = sorted({layer for layers in layout.net_layers.values() for layer in layers if layer in LAYERS[LAYERS.index(SIGNAL_TOP_LAYER) + 1:]})
        report.result("layers", not high, f"{label} signal wiring above {SIGNAL_TOP_LAYER}: " + (", ".join(high) if high else "none"))


def halo_setting(level):
    path = os.path.join(ROOT, "flow", level, "macros.tcl")
    if os.path.exists(path):
        with open(path) as handle:
            found = re.search(r"^\s*set halo\s+([\d.]+)", handle.read(), re.M)
        if found:
            return float(found.group(1))
    return None


def main():
    groups = ["utilization", "routability", "channels", "keepouts", "pins", "taps", "macros", "chains", "layers"]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quadrant", help="placed DEF of eoc_quadrant (default: its latest stage from detailed placement on)")
    parser.add_argument("--top", help="placed DEF of recife_eoc")
    parser.add_argument("--quadrant-placed", help="DEF of eoc_quadrant for utilization (default: --quadrant if given, "
                        "else its detailed placement)")
    parser.add_argument("--top-placed", help="DEF of recife_eoc for utilization")
    parser.add_argument("--quadrant-chains", help="chain report of eoc_quadrant")
    parser.add_argument("--top-chains", help="chain report of recife_eoc")
    parser.add_argument("--only", default=",".join(groups), help="comma-separated groups: " + ", ".join(groups))
    parser.add_argument("--levels", default="eoc_quadrant,recife_eoc", help="levels to check")
    arguments = parser.parse_args()
    only = set(arguments.only.split(","))
    levels = arguments.levels.split(",")
    report = Report()
    if only - set(groups) or set(levels) - {"eoc_quadrant", "recife_eoc"}:
        parser.error("unknown group or level")

    lef = Lef(LEFS)
    quadrant_path = arguments.quadrant or latest_placed("eoc_quadrant")
    top_path = arguments.top or latest_placed("recife_eoc")
    quadrant = top = None
    if not quadrant_path or not os.path.exists(quadrant_path):
        report.result("layout", False, "eoc_quadrant has no placed DEF under build/eoc_quadrant")
    else:
        quadrant = Def(quadrant_path)
        report.note("layout", f"eoc_quadrant from {os.path.relpath(quadrant_path, ROOT)}")
    if "recife_eoc" in levels:
        if not top_path or not os.path.exists(top_path):
            report.result("layout", False, "recife_eoc has no placed DEF under build/recife_eoc")
        else:
            top = Def(top_path)
            report.note("layout", f"recife_eoc from {os.path.relpath(top_path, ROOT)}")

    placed = {}
    for level, given, chosen, layout in (("eoc_quadrant", arguments.quadrant_placed, arguments.quadrant, quadrant),
                                         ("recife_eoc", arguments.top_placed, arguments.top, top)):
        path = given or chosen or detail_placed(level)
        if layout is not None and path and os.path.exists(path):
            placed[level] = layout if os.path.abspath(path) == os.path.abspath(layout.path) else Def(path)
            if placed[level] is not layout:
                report.note("layout", f"{level} utilization from {os.path.relpath(path, ROOT)}")

    halo = {level: halo_setting(level) for level in levels}
    if only & {"keepouts"} and None in halo.values():
        report.result("keepouts", False, "no 'set halo' in flow/LEVEL/macros.tcl to hold the layout to")
        only.discard("keepouts")
    if quadrant is not None and "eoc_quadrant" in levels:
        check_quadrant(report, quadrant, placed.get("eoc_quadrant"), lef, halo.get("eoc_quadrant"), only)
    if top is not None and quadrant is not None:
        check_top(report, top, placed.get("recife_eoc"), quadrant, lef, halo.get("recife_eoc"), only)
    if "chains" in only:
        reports = {"eoc_quadrant": (arguments.quadrant_chains or chain_report("eoc_quadrant"), quadrant),
                   "recife_eoc": (arguments.top_chains or chain_report("recife_eoc"), top)}
        check_chains(report, [(level, *reports[level]) for level in levels], lef)
    if "layers" in only:
        check_layers(report, [(label, layout) for label, layout in (("eoc_quadrant", quadrant), ("recife_eoc", top)) if layout is not None])

    print(f"{'FLOORPLAN FAIL' if report.failed else 'FLOORPLAN PASS'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
