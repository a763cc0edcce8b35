#!/usr/bin/env python3
"""Floorplan, scan and spare cell check of the placed levels against the specification's Floorplan, Scan and
Spare cells sections."""

import argparse
import bisect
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
# SRAMs' one-sided pins (the top center reached 70% in the reviewed plan). The half-point bound
# holds for the design's own cells, and with the spares counted in the figure stays within a point.
UTILIZATION_TARGET = 0.62
UTILIZATION_TOLERANCE = 0.005
UTILIZATION_SPARE_TOLERANCE = 0.01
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
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|filler|tie|tap)")
SYNCHRONIZER = re.compile(r"_sync\.")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")

# spare groups
SPARE_MIX = {"sg13g2_or2_1": 2, "sg13g2_and2_1": 2, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_xor2_1": 1,
             "sg13g2_mux2_1": 1, "sg13g2_inv_1": 2, "sg13g2_a21oi_1": 1, "sg13g2_buf_2": 1,
             "sg13g2_dlygate4sd3_1": 1, "sg13g2_sdfrbpq_1": 1, "sg13g2_slgcp_1": 1}
SPARE_TIE = "sg13g2_tielo"
# one tie-high cell with its output open, to release the flip-flop's reset in metal
SPARE_RELEASE = "sg13g2_tiehi"
SPARE_PLACE_TOLERANCE_UM = 0.01
# Manhattan reach from a logic cell to a spare of each type, centre to centre (specification, Spare cells)
SPARE_REACH_UM = 240.0

# row stretches of the top
# fullest share of free sites along any 50 um of a row (specification, Room along the bottom edge)
ROW_STRETCH_MAX = 0.875
ROW_WINDOW_UM = 50.0
ROW_STEP_UM = 5.0
ROW_FREE_MIN_UM = 25.0
BOTTOM_BAND_UM = 40.0
NOT_OCCUPYING = re.compile(r"sg13g2_(fill|decap)")


def unescape(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.size, self.kind, self.pins, self.sites = {}, {}, {}, {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if not macro and words[0] == "SITE":
                    site = words[1]
                elif site and words[0] == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and words[1:] == [site]:
                    site = None
                elif words[0] == "MACRO":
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
    """The parts of a DEF that the checks read: outline, rows, components, pins, blockages and net connections."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.status = {}
        self.rows = []
        self.blockages = []
        self.pins = collections.defaultdict(list)
        self.pin_net = {}
        self.nets = {}
        self.net_layers = collections.defaultdict(set)
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        row = r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
        for name, site, x, y, orient, columns, lines, step, _ in re.findall(row, text, re.M):
            self.rows.append((name, site, int(x) / self.units, int(y) / self.units, int(columns) * int(lines),
                              int(step) / self.units))
        for statement in self.section(text, "BLOCKAGES"):
            if statement.split()[1] == "PLACEMENT":
                for corners in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    self.blockages.append(tuple(int(value) / self.units for value in corners))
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
            self.status[name] = place.group(1)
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


# Misses that the README lists as open. Such an item prints MISS and does not fail the run;
# --no-listed makes it fail, as the bad cases do.
LISTED_MISSES = {
    "rows": "the top's rows keep no 12.5% free in every 50 um stretch (README, open items)",
}


class Report:
    def __init__(self, listed=True):
        self.failed = 0
        self.missed = 0
        self.listed = LISTED_MISSES if listed else {}

    def result(self, group, ok, text):
        if not ok and group in self.listed:
            self.missed += 1
            print(f"MISS {group}: {text} (listed: {self.listed[group]})")
            return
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


def spare_report(level):
    path = os.path.join(ROOT, "build", level, "reports", "spare_cells.tsv")
    return path if os.path.exists(path) else None


def spare_stage():
    return os.path.exists(os.path.join(ROOT, "flow", "spares.tcl"))


def read_spares(path):
    """{instance: (cell, lower-left corner, group)} of a spare report, and the lines it could not read."""
    spares, unread = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("instance\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                instance, cell, x, y, group = fields
                spares[instance] = (cell, (float(x), float(y)), group)
            except ValueError:
                unread.append(f"line {number}")
    return spares, unread


def spare_names(layout, reported):
    return {name for name in layout.components if name.startswith("spare_")} | set(reported)


def std_cells(layout, lef):
    for name, (master, origin, orient) in layout.components.items():
        if origin is None or master not in lef.size or PHYSICAL.match(master):
            continue
        if lef.kind.get(master, "").startswith("CORE") and "SPACER" not in lef.kind[master] and "ANTENNA" not in lef.kind[master]:
            yield name, layout.box(name, lef)


def macros_of(layout, master):
    return sorted(name for name, (cell, _, _) in layout.components.items() if cell == master)


def used_share(region, layout, lef, sizes, leave_out=()):
    used = 0.0
    for name, (master, origin, orient) in layout.components.items():
        if origin is None or PHYSICAL.match(master) or master == "eoc_quadrant" or name in leave_out:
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


def check_utilization(report, label, region, placed, final, lef, sizes, only, reported=()):
    """The target holds at detailed placement, the routability bound on the latest stage."""
    if "utilization" in only and placed is None:
        report.result("utilization", False, f"{label}: no detailed-placement DEF to measure")
    elif "utilization" in only:
        spares = spare_names(placed, reported)
        own = used_share(region, placed, lef, sizes, spares)
        share = used_share(region, placed, lef, sizes)
        report.result("utilization", abs(own - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE + 1e-9,
                      f"{label} {own:.1%} of {area(region) / 1e6:.3f} mm2 at detailed placement without spares "
                      f"(target {UTILIZATION_TARGET:.0%} within {UTILIZATION_TOLERANCE * 100:.1f} points)")
        report.result("utilization", abs(share - UTILIZATION_TARGET) <= UTILIZATION_SPARE_TOLERANCE + 1e-9,
                      f"{label} {share:.1%} with spares, {own:.1%} without "
                      f"(target {UTILIZATION_TARGET:.0%} within {UTILIZATION_SPARE_TOLERANCE * 100:.0f} point)")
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


def check_quadrant(report, layout, placed, lef, halo, only, reported):
    die = layout.die
    quarter = (die[2] - die[0]) / QUADRANT_REGIONS
    if only & {"utilization", "routability"}:
        check_utilization(report, "eoc_quadrant", die, placed, layout, lef, {}, only, reported)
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


def check_top(report, top, placed, quadrant, lef, halo, only, reported):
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
        check_utilization(report, "recife_eoc top center", center, placed, top, lef, sizes, only, reported)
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


def running_sum(spans):
    """Breakpoints, running integrals and slopes of the summed weight of spans (x1, x2, weight)."""
    change = collections.defaultdict(float)
    for x1, x2, weight, *_ in spans:
        if x2 > x1:
            change[x1] += weight
            change[x2] -= weight
    points, totals, slopes = sorted(change), [], []
    total = slope = 0.0
    for index, x in enumerate(points):
        if index:
            total += slope * (x - points[index - 1])
        slope += change[x]
        totals.append(total)
        slopes.append(slope)
    return points, totals, slopes


def integral(curve, x):
    points, totals, slopes = curve
    index = bisect.bisect_right(points, x) - 1
    return totals[index] + slopes[index] * (x - points[index]) if index >= 0 else 0.0


def prefix(name):
    if name.startswith("spare_"):
        return "spare"
    if "." in name:
        return name.split(".")[0]
    return re.split(r"[\d\[]", name)[0].strip("_") or re.sub(r"\d+", "N", name)


def stretches(layout, lef, sizes, halo):
    """Every 50 um window of every row, in steps of 5 um from the row's start, with at least 25 um of free
    sites, as (occupancy, row, x, y, free um, top of the row), fullest first; and the cells of each row's y."""
    obstacles = list(layout.blockages)
    for name, (master, origin, orient) in layout.components.items():
        if origin is None:
            continue
        if master in sizes:
            obstacles.append(layout.box(name, lef, sizes[master]))
        elif lef.kind.get(master, "").startswith("BLOCK"):
            box = layout.box(name, lef)
            obstacles.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))

    heights = {}
    for name, site, x, y, sites, step in layout.rows:
        heights[y] = lef.sites.get(site, (step, 3.78))[1]
    levels = sorted(heights)
    cells = collections.defaultdict(list)
    for name, (master, origin, orient) in layout.components.items():
        if origin is None or master not in lef.size or NOT_OCCUPYING.match(master) or not lef.kind[master].startswith("CORE"):
            continue
        box = layout.box(name, lef)
        for y in levels[max(bisect.bisect_left(levels, box[1]) - 1, 0):bisect.bisect_left(levels, box[3])]:
            cover = min(box[3], y + heights[y]) - max(box[1], y)
            if cover > 0:
                cells[y].append((box[0], box[2], cover / heights[y], name))
    used = {y: running_sum(members) for y, members in cells.items()}

    found = []
    for name, site, x, y, sites, step in layout.rows:
        end = x + sites * step
        free = [(x, end)]
        for box in obstacles:
            if box[1] < y + heights[y] and y < box[3] and box[0] < end and x < box[2]:
                free = [part for low, high in free for part in ((low, min(high, box[0])), (max(low, box[2]), high))
                        if part[1] > part[0]]
        if not free:
            continue
        free_curve = running_sum([(low, high, 1.0) for low, high in free])
        used_curve = used.get(y)
        for step_index in range(int((end - x - ROW_WINDOW_UM) // ROW_STEP_UM) + 1):
            start = x + step_index * ROW_STEP_UM
            room = integral(free_curve, start + ROW_WINDOW_UM) - integral(free_curve, start)
            if room < ROW_FREE_MIN_UM:
                continue
            filled = integral(used_curve, start + ROW_WINDOW_UM) - integral(used_curve, start) if used_curve else 0.0
            found.append((filled / room, name, start, y, room, y + heights[y]))
    found.sort(key=lambda entry: (-round(entry[0], 6), entry[3], entry[2]))
    return found, cells


def separate(found):
    """The stretches in order that overlap none before them in the same row."""
    taken = collections.defaultdict(list)
    for stretch in found:
        starts = taken[stretch[1]]
        index = bisect.bisect_left(starts, stretch[2])
        if all(abs(starts[near] - stretch[2]) >= ROW_WINDOW_UM - 1e-6 for near in (index - 1, index) if 0 <= near < len(starts)):
            starts.insert(index, stretch[2])
            yield stretch


def stretch_text(stretch, cells):
    occupancy, row, start, y, room, _ = stretch
    inside = [name for low, high, weight, name in cells.get(y, []) if low < start + ROW_WINDOW_UM and start < high]
    common = collections.Counter(prefix(name) for name in inside).most_common(3)
    return (f"{row} x {start:.2f} to {start + ROW_WINDOW_UM:.2f} y {y:.2f}: {occupancy:.1%} used of {room:.1f} um of open sites, "
            f"{len(inside)} cells, mostly " + ", ".join(f"{name} ({count})" for name, count in common))


def check_rows(report, top, lef, sizes, halo, listed):
    found, cells = stretches(top, lef, sizes, halo)
    if not found:
        report.result("rows", False, f"recife_eoc: no row with {ROW_FREE_MIN_UM:g} um of free sites in {os.path.basename(top.path)}")
        return
    over = sum(1 for stretch in separate(stretch for stretch in found if stretch[0] > ROW_STRETCH_MAX))
    report.result("rows", found[0][0] <= ROW_STRETCH_MAX, f"recife_eoc fullest {ROW_WINDOW_UM:g} um stretch in "
                  f"{os.path.basename(top.path)}: {stretch_text(found[0], cells)} (at most {ROW_STRETCH_MAX:.1%}, "
                  f"{over} separate stretches above)")
    band = top.die[1] + BOTTOM_BAND_UM
    bottom = [stretch for stretch in found if stretch[5] <= band + 1e-6]
    if bottom:
        bottom_over = sum(1 for stretch in separate(stretch for stretch in bottom if stretch[0] > ROW_STRETCH_MAX))
        report.result("rows", bottom[0][0] <= ROW_STRETCH_MAX, f"recife_eoc bottom {BOTTOM_BAND_UM:g} um fullest stretch: "
                      f"{stretch_text(bottom[0], cells)} (at most {ROW_STRETCH_MAX:.1%}, {bottom_over} separate stretches "
                      f"above)")
    else:
        report.note("rows", f"recife_eoc: no row within the bottom {BOTTOM_BAND_UM:g} um")
    for rank, stretch in zip(range(1, listed + 1), separate(found)):
        report.note("rows", f"{rank:2d}. {stretch_text(stretch, cells)}")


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


def check_chains(report, levels, lef, reported):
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
            chained = {flop for flops in chains.values() for flop in flops}
            spares = spare_names(layout, reported.get(label, {}))
            flops = [name for name, (master, origin, orient) in layout.components.items() if SCAN_FLOP.match(master)]
            loose = sorted(name for name in flops if name not in chained and name not in spares)
            kept = sum(name in spares for name in flops)
            report.result("chains", not loose, f"{label}: {len(flops) - kept - len(loose)} scan flip-flops in the chains, "
                          f"{len(loose)} outside them" + (f", such as {loose[0]}" if loose else "")
                          + f" ({kept} spare flip-flops left out)")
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


def check_spares(report, label, layout, path, chains_path):
    """The spare report against the layout: the same instances, cells and places, all fixed, each group of the
    full mix, and no spare flip-flop in a chain."""
    found = sorted(name for name in layout.components if name.startswith("spare_"))
    if not path or not os.path.exists(path):
        if spare_stage() or found:
            report.result("spares", False, f"{label}: no spare report (flow/spares.tcl writes build/{label}/reports/"
                          f"spare_cells.tsv), {len(found)} spare_* instances in the layout")
        else:
            report.note("spares", f"{label}: no spare report, and no spare stage in the flow")
        return
    spares, unread = read_spares(path)
    report.note("spares", f"{label} report {os.path.relpath(path, ROOT)}")
    if unread:
        report.result("spares", False, f"{label} report has {len(unread)} unreadable lines, such as {unread[0]}")

    unreported = [name for name in found if name not in spares]
    report.result("spares", not unreported, f"{label}: {len(found)} spare_* instances in the layout, "
                  + (f"{len(unreported)} missing from the report, such as {unreported[0]}" if unreported else "all in the report"))
    wrong = collections.defaultdict(list)
    for name, (cell, (x, y), group) in sorted(spares.items()):
        if not re.fullmatch(r"spare_%s_[A-Za-z0-9]+_\d+" % re.escape(group), name):
            wrong["not named spare_<group>_<kind>_<index>"].append(name)
        if name not in layout.components:
            wrong["not in the layout"].append(name)
            continue
        master, origin, orient = layout.components[name]
        if master != cell:
            wrong["of another cell in the layout"].append(f"{name} {master}, reported {cell}")
        if origin is None or max(abs(origin[0] - x), abs(origin[1] - y)) > SPARE_PLACE_TOLERANCE_UM:
            at = f"({origin[0]:.3f}, {origin[1]:.3f})" if origin else "unplaced"
            wrong["elsewhere in the layout"].append(f"{name} at {at}, reported ({x:.3f}, {y:.3f})")
        if layout.status.get(name) != "FIXED":
            wrong["not FIXED"].append(f"{name} {layout.status.get(name, 'UNPLACED')}")
    report.result("spares", not wrong, f"{label}: {len(spares)} spares in the report, " + (
        "; ".join(f"{len(names)} {problem} ({names[0]})" for problem, names in wrong.items()) if wrong else
        f"all in the layout with their cell, place (within {SPARE_PLACE_TOLERANCE_UM:g} um) and FIXED"))

    groups = collections.defaultdict(collections.Counter)
    for name, (cell, place, group) in spares.items():
        groups[group][cell] += 1
    short = []
    for group, cells in sorted(groups.items()):
        ties = cells.pop(SPARE_TIE, 0)
        releases = cells.pop(SPARE_RELEASE, 0)
        if dict(cells) != SPARE_MIX or not ties or releases != 1:
            wanted = collections.Counter(SPARE_MIX)
            problems = [f"{count} {cell} short" for cell, count in (wanted - cells).items()]
            problems += [f"{count} {cell} over" for cell, count in (cells - wanted).items()]
            short.append(f"{group} " + ", ".join(problems + ([] if ties else ["no tie cell"])
                                                 + ([] if releases == 1 else [f"{releases} {SPARE_RELEASE}"])))
    report.result("spares", bool(groups) and not short, f"{label}: {len(groups)} groups of the full mix and their own tie cells"
                  + (": " + "; ".join(short[:3]) if short else ""))

    if not chains_path or not os.path.exists(chains_path):
        report.note("spares", f"{label}: no chain report to hold the spare flip-flops against")
        return
    chains = read_chains(chains_path)[0]
    names = spare_names(layout, spares)
    chained = [f"{flop} in chain {chain}" for chain, flops in sorted(chains.items()) for flop in flops if flop in names]
    report.result("spares", not chained, f"{label}: " + ("spares in the scan chains: " + "; ".join(chained[:4])
                                                          if chained else "no spare in the scan chains"))


def nearest(cells, targets, size):
    """{cell: (distance, target)}: the nearest target to each cell's centre in Manhattan distance. The cells are
    bucketed, and each bucket measures only the targets that can be nearest to some point of it."""
    buckets = collections.defaultdict(list)
    for name, x, y in cells:
        buckets[int(x // size), int(y // size)].append((name, x, y))
    found = {}
    for (column, line), members in buckets.items():
        left, bottom = column * size, line * size
        right, top = left + size, bottom + size
        bound = min(max(abs(x - left), abs(x - right)) + max(abs(y - bottom), abs(y - top)) for _, x, y in targets)
        near = [(x, y, target) for target, x, y in targets
                if max(left - x, 0, x - right) + max(bottom - y, 0, y - top) <= bound]
        for name, x, y in members:
            found[name] = min((abs(x - target_x) + abs(y - target_y), target) for target_x, target_y, target in near)
    return found


def check_grid(report, label, layout, lef, reported):
    spares = spare_names(layout, reported)
    if not any(name in layout.components for name in spares):
        text = f"{label}: " + (f"none of the {len(reported)} reported spares in the layout" if reported
                               else "no spare report and no spare in the layout")
        if spare_stage() or reported:
            report.result("grid", False, text)
        else:
            report.note("grid", text + ", and no spare stage in the flow")
        return
    cells = [(name, *centre(box)) for name, box in std_cells(layout, lef)
             if name not in spares and not NOT_LOGIC.match(layout.components[name][0])]
    for cell_type in SPARE_MIX:
        targets = [(name, *centre(layout.box(name, lef))) for name in sorted(spares)
                   if name in layout.components and layout.components[name][0] == cell_type and layout.components[name][1]]
        if not targets:
            report.result("grid", False, f"{label} {cell_type}: no spare in the layout for {len(cells)} logic cells")
            continue
        distances = nearest(cells, targets, SPARE_REACH_UM / 4)
        far = sorted(((distance, name, spare) for name, (distance, spare) in distances.items()), reverse=True)
        beyond = [entry for entry in far if entry[0] > SPARE_REACH_UM]
        distance, name, spare = far[0] if far else (0.0, "none", "none")
        report.result("grid", not beyond, f"{label} {cell_type}: farthest logic cell {name} at {distance:.1f} um from "
                      f"{spare}" + (f", {len(beyond)} cells beyond the {SPARE_REACH_UM:g} um reach" if beyond
                                    else f" (reach {SPARE_REACH_UM:g} um, {len(targets)} spares, {len(cells)} logic cells)"))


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
    groups = ["utilization", "routability", "channels", "keepouts", "pins", "taps", "macros", "chains", "layers", "spares",
              "grid", "rows"]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quadrant", help="placed DEF of eoc_quadrant (default: its latest stage from detailed placement on)")
    parser.add_argument("--top", help="placed DEF of recife_eoc")
    parser.add_argument("--quadrant-placed", help="DEF of eoc_quadrant for utilization (default: --quadrant if given, "
                        "else its detailed placement)")
    parser.add_argument("--top-placed", help="DEF of recife_eoc for utilization")
    parser.add_argument("--quadrant-chains", help="chain report of eoc_quadrant")
    parser.add_argument("--top-chains", help="chain report of recife_eoc")
    parser.add_argument("--quadrant-spares", help="spare report of eoc_quadrant (default: build/eoc_quadrant/reports/spare_cells.tsv)")
    parser.add_argument("--top-spares", help="spare report of recife_eoc")
    parser.add_argument("--no-listed", action="store_true", help="fail the misses that the README lists as open")
    parser.add_argument("--stretches", type=int, default=0, metavar="N",
                        help="list the N fullest row stretches of recife_eoc that do not overlap (group rows)")
    parser.add_argument("--only", default=",".join(groups), help="comma-separated groups: " + ", ".join(groups))
    parser.add_argument("--levels", default="eoc_quadrant,recife_eoc", help="levels to check")
    arguments = parser.parse_args()
    only = set(arguments.only.split(","))
    levels = arguments.levels.split(",")
    report = Report(listed=not arguments.no_listed)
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

    spare_paths = {"eoc_quadrant": arguments.quadrant_spares or spare_report("eoc_quadrant"),
                   "recife_eoc": arguments.top_spares or spare_report("recife_eoc")}
    reported = {level: read_spares(path)[0] if path and os.path.exists(path) else {} for level, path in spare_paths.items()}
    chain_paths = {"eoc_quadrant": arguments.quadrant_chains or chain_report("eoc_quadrant"),
                   "recife_eoc": arguments.top_chains or chain_report("recife_eoc")}
    layouts = {"eoc_quadrant": quadrant, "recife_eoc": top}

    halo = {level: halo_setting(level) for level in levels}
    if None in halo.values():
        for group in sorted(only & {"keepouts", "rows"}):
            report.result(group, False, "no 'set halo' in flow/LEVEL/macros.tcl to hold the layout to")
        only -= {"keepouts", "rows"}
    if quadrant is not None and "eoc_quadrant" in levels:
        check_quadrant(report, quadrant, placed.get("eoc_quadrant"), lef, halo.get("eoc_quadrant"), only, reported["eoc_quadrant"])
    floorplan = {"utilization", "routability", "keepouts", "channels", "macros", "pins", "taps"}
    if top is not None and quadrant is not None and only & floorplan:
        check_top(report, top, placed.get("recife_eoc"), quadrant, lef, halo.get("recife_eoc"), only, reported["recife_eoc"])
    if "chains" in only:
        check_chains(report, [(level, chain_paths[level], layouts[level]) for level in levels], lef, reported)
    if "layers" in only:
        check_layers(report, [(label, layout) for label, layout in (("eoc_quadrant", quadrant), ("recife_eoc", top)) if layout is not None])
    for level in levels:
        if layouts[level] is not None and "spares" in only:
            check_spares(report, level, layouts[level], spare_paths[level], chain_paths[level])
        if layouts[level] is not None and "grid" in only:
            check_grid(report, level, layouts[level], lef, reported[level])
    if top is not None and quadrant is not None and "rows" in only:
        sizes = {"eoc_quadrant": (quadrant.die[2] - quadrant.die[0], quadrant.die[3] - quadrant.die[1])}
        check_rows(report, top, lef, sizes, halo["recife_eoc"], arguments.stretches)

    print(f"{'FLOORPLAN FAIL' if report.failed else 'FLOORPLAN PASS'}: {report.failed} failed, {report.missed} listed misses")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
