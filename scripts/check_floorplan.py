#!/usr/bin/env python3
# Soapberry-TC floorplan and scan check

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

HALO_UM = 2.0
MIN_CHANNEL_UM = 10.0
UTILIZATION_TARGET_PCT = 50.0
UTILIZATION_LIMIT_PCT = 55.0
CORNER_DENSITY_LIMIT_PCT = 55.0
CORE_CHAINS = 16
RING_CHAIN = 16
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
ROUTING_LAYERS = [f"M{n}" for n in range(1, 10)]
PIN_GROUPS = [
    ("west", re.compile(r"^(fill_.*|core_rst_n|core_clk)$")),
    ("notch_west", re.compile(r"^cmd_.*$")),
    ("notch_north", re.compile(r"^ring_.*$")),
    ("south", re.compile(r"^res_.*$")),
    ("north", re.compile(r"^(test_mode|scan_en|scan_in.*|scan_out.*)$")),
]
ORIENTATIONS = {"N": "R0", "FN": "MY"}
# Fill and decap cells go in after routing. They are left out, so that a
# routed layout reads as its placement did.
FILL = re.compile(r"^(FILLER|DECAP)")
# Both macros' LEFs put their pin centres 60 nm above a multiple of the M4 pitch.
PIN_OFFSET_DBU = 60


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# LEF
Master = collections.namedtuple("Master", "name kind width height pins")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size[1]), float(size[2]))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)[1].strip()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL")
            masters[name] = Master(name, kind, float(size[1]), float(size[2]), pins)
    return masters, sites


# DEF
Component = collections.namedtuple("Component", "name master status x y orient")
Pin = collections.namedtuple("Pin", "name net layer box direction")


class Layout:
    def __init__(self, path):
        self.units = 1000
        self.die = []
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_of = {}
        with open(path) as stream:
            text = stream.read()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
        die = re.search(r"DIEAREA\s+(.*?);", text, re.S)[1]
        self.die = [tuple(int(v) for v in point) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append((match[1], int(match[2]), int(match[3]), int(match[5]), int(match[6]), int(match[7]), int(match[8])))
        for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
            self.tracks.setdefault((match[4], match[1]), (int(match[2]), int(match[3])))
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            name, master = words[1], words[2]
            status = x = y = orient = None
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    status, x, y, orient = word, int(words[at + 2]), int(words[at + 3]), words[at + 5]
            self.components[self.plain(name)] = Component(self.plain(name), master, status, x, y, orient)
        for statement in self.section(text, "PINS"):
            words = statement.split()
            name = self.plain(words[1])
            net = words[words.index("NET") + 1] if "NET" in words else name
            layer = box = None
            if "LAYER" in words and ("FIXED" in words or "PLACED" in words):
                at = words.index("LAYER")
                layer = words[at + 1]
                x0, y0, x1, y1 = (int(words[at + k]) for k in (3, 4, 7, 8))
                at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                px, py = int(words[at + 2]), int(words[at + 3])
                box = (px + x0, py + y0, px + x1, py + y1)
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            if use == "SIGNAL":
                self.pins[name] = Pin(name, self.plain(net), layer, box, direction)
        for statement in self.section(text, "BLOCKAGES"):
            words = statement.split()
            points = [int(v) for v in re.findall(r"-?\d+", statement.split("RECT", 1)[1])] if "RECT" in words else []
            if len(points) < 4:
                continue
            box = (points[0], points[1], points[2], points[3])
            if words[1] == "LAYER":
                self.blockages.append(("layer", words[2], box))
            elif words[1] == "PLACEMENT":
                self.blockages.append(("soft" if "SOFT" in words else "hard", None, box))
        for statement in self.section(text, "NETS"):
            words = statement.split()
            name = self.plain(words[1])
            pins = []
            at = 2
            while at < len(words) and words[at] == "(":
                pins.append((self.plain(words[at + 1]), words[at + 2]))
                at += 4
            self.nets[name] = pins
            for component, pin in pins:
                self.net_of[(component, pin)] = name

    @staticmethod
    def plain(name):
        return name.replace("\\", "")

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in re.split(r"\s;\s", match[1]) if statement.strip().startswith("-")]

    def um(self, value):
        return value / self.units


def box_of(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + round(width * 1000), component.y + round(height * 1000))


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


# Netlist tracing
def is_repeater(master_name):
    return re.match(r"^(BUF|INV|HB|CKINV)", master_name) is not None


def is_register(master):
    return "CLK" in master.pins and "D" in master.pins and ("Q" in master.pins or "QN" in master.pins)


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        for net, pins in layout.nets.items():
            for component, pin in pins:
                if component == "PIN":
                    if pin in layout.pins and layout.pins[pin].direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = self.master_of(component)
                if master and master.pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                    self.driver[net] = (component, pin)
        self.domain_cache = {}

    def master_of(self, component):
        entry = self.layout.components.get(component)
        return self.masters.get(entry.master) if entry else None

    def input_net(self, component):
        master = self.master_of(component)
        for pin, (direction, use) in master.pins.items():
            if direction == "INPUT" and use == "SIGNAL" and (component, pin) in self.layout.net_of:
                return self.layout.net_of[(component, pin)]
        return None

    def clock_root(self, component, pin="CLK"):
        """(port, inversions) that clocks the pin, through repeaters and clock gates."""
        net = self.layout.net_of.get((component, pin))
        inversions = 0
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin, inversions % 2
            master_name = self.layout.components[source].master
            if master_name.startswith("ICG"):
                net = self.layout.net_of.get((source, "CLK"))
            elif is_repeater(master_name):
                inversions += "INV" in master_name
                net = self.input_net(source)
            else:
                return None
        return None

    def domain(self, component):
        master = self.layout.components[component].master
        clock_pin = "CLK" if (component, "CLK") in self.layout.net_of else next(
            (pin for pin in ("clk", "rclk", "wclk") if (component, pin) in self.layout.net_of), None)
        root = self.clock_root(component, clock_pin) if clock_pin else None
        if root is None:
            return "unclocked"
        falling = master.startswith(("SDFL", "DFFL")) ^ bool(root[1])
        return f"{root[0]}:{'fall' if falling else 'rise'}"

    def domains_behind(self, net):
        """Clock domains of the registers and macros in the logic cone that drives the net."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.domain_cache and not expanded:
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == "PIN":
                self.domain_cache[current] = frozenset()
                continue
            component = driver[0]
            master = self.master_of(component)
            if master.kind.startswith("BLOCK") or is_register(master):
                self.domain_cache[current] = frozenset([self.domain(component)])
                continue
            if master.name.startswith("ICG"):
                self.domain_cache[current] = frozenset()
                continue
            inputs = [self.layout.net_of[(component, pin)] for pin, (direction, use) in master.pins.items()
                      if direction == "INPUT" and use == "SIGNAL" and (component, pin) in self.layout.net_of]
            if not expanded:
                self.domain_cache[current] = frozenset()
                stack.append((current, True))
                stack.extend((net_in, False) for net_in in inputs if net_in not in self.domain_cache)
            else:
                found = set()
                for net_in in inputs:
                    found |= self.domain_cache.get(net_in, frozenset())
                self.domain_cache[current] = frozenset(found)
        return self.domain_cache[net]

    def reset_pin_behind(self, net):
        for _ in range(16):
            driver = self.driver.get(net)
            if driver is None:
                return False
            if driver[0] == "PIN":
                return "rst" in driver[1]
            if not is_repeater(self.layout.components[driver[0]].master):
                return False
            net = self.input_net(driver[0])
        return False

    def serial_source(self, component, pin):
        """(register or port, inversions) that feeds the pin through repeaters."""
        net = self.layout.net_of.get((component, pin))
        inversions = 0
        for _ in range(64):
            driver = self.driver.get(net) if net else None
            if driver is None:
                return None, inversions
            if driver[0] == "PIN":
                return ("PIN", driver[1]), inversions
            master_name = self.layout.components[driver[0]].master
            if is_repeater(master_name):
                inversions += "INV" in master_name
                net = self.input_net(driver[0])
            else:
                return driver, inversions
        return None, inversions


# Checks
def check_outline(results, layout):
    """The die is the bounding square of the L, or the L itself; the notch check closes the square's notch."""
    xs = sorted({x for x, _ in layout.die})
    ys = sorted({y for _, y in layout.die})
    side = xs[-1] - xs[0]
    half = side // 2
    square = len(layout.die) == 4 and len(xs) == 2 and len(ys) == 2 and ys[-1] - ys[0] == side
    shaped = False
    if len(layout.die) == 6 and len(xs) == 3 and len(ys) == 3 and ys[-1] - ys[0] == side:
        expected = {(xs[0], ys[0]), (xs[2], ys[0]), (xs[2], ys[1]), (xs[1], ys[1]), (xs[1], ys[2]), (xs[0], ys[2])}
        shaped = set(layout.die) == expected and xs[1] - xs[0] == half and ys[1] - ys[0] == half
    ok = (square or shaped) and side % 2 == 0
    results.item("outline", ok, f"{'square' if square else 'L-shaped' if shaped else 'irregular'} die of side"
                 f" {layout.um(side):g} um, notch corner at ({layout.um(half):g}, {layout.um(half):g}) um")
    return (xs[0], ys[0], side, half) if ok else None


def core_pieces(origin_x, origin_y, side, half, margin):
    """The L-shaped core as two boxes: the south band and the west arm above it."""
    return [(origin_x + margin, origin_y + margin, origin_x + side - margin, origin_y + half - margin),
            (origin_x + margin, origin_y + half - margin, origin_x + half - margin, origin_y + side - margin)]


def cell_boxes(layout, masters):
    cells, macros, unknown = [], [], []
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            unknown.append(component.name)
            continue
        if component.status is None:
            continue
        box = box_of(component, master)
        if master.kind.startswith("BLOCK"):
            macros.append((component, box))
        elif master.kind.startswith("CORE") and not FILL.match(component.master):
            cells.append((component, box))
    return cells, macros, unknown


def check_utilization(results, layout, masters, geometry, margin):
    x0, y0, side, half = geometry
    core = core_pieces(x0, y0, side, half, margin)
    cells, macros, unknown = cell_boxes(layout, masters)
    if unknown:
        results.item("masters", False, f"{len(unknown)} components have no LEF master, such as {unknown[0]}")
    regions = {
        "west arm": (x0, y0 + half, x0 + half, y0 + side),
        "corner": (x0, y0, x0 + half, y0 + half),
        "south arm": (x0 + half, y0, x0 + side, y0 + half),
    }
    core_area = sum(overlap_area(piece, piece) for piece in core)
    used = sum(overlap_area(box, box) for _, box in cells + macros)
    percent = 100 * used / core_area
    results.item("utilization", percent <= UTILIZATION_LIMIT_PCT,
                 f"{percent:.1f}% of the L core ({layout.um(layout.um(core_area)):.0f} um2) by cells, taps and macros"
                 f" (target {UTILIZATION_TARGET_PCT:g}%, at most {UTILIZATION_LIMIT_PCT:g}% after repair)")
    parts = []
    for name, region in regions.items():
        area = sum(overlap_area(piece, region) for piece in core)
        region_used = sum(overlap_area(box, region) for _, box in cells + macros)
        parts.append(f"{name} {100 * region_used / area:.1f}%")
    results.item("utilization_by_region", True, ", ".join(parts))
    return regions


def row_boxes(layout, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        width, height = sites.get(site, (0.054, 0.27))
        boxes.append((x, y, x + max(count_x, 1) * (step_x or round(width * 1000)),
                      y + max(count_y, 1) * (step_y or round(height * 1000))))
    return boxes


def check_corner_density(results, path, masters, sites, geometry, before_repair):
    name = "corner_density" + ("_before_repair" if before_repair else "")
    if not path or not os.path.exists(path):
        results.item(name, False, f"cannot run: no layout from global placement at {path}")
        return
    layout = Layout(path)
    x0, y0, side, half = geometry
    corner = (x0, y0, x0 + half, y0 + half)
    cells, _, _ = cell_boxes(layout, masters)
    free = sum(overlap_area(row, corner) for row in row_boxes(layout, sites))
    used = sum(overlap_area(box, corner) for _, box in cells)
    percent = 100 * used / free if free else 100.0
    ok = percent <= CORNER_DENSITY_LIMIT_PCT if before_repair else True
    results.item(name, ok, f"{percent:.1f}% of the corner's {layout.um(layout.um(free)):.0f} um2 of rows"
                 + (f" (at most {CORNER_DENSITY_LIMIT_PCT:g}%)" if before_repair else " (after repair, for reference)"))


def check_keepouts(results, layout, masters, sites, geometry):
    x0, y0, side, half = geometry
    notch = (x0 + half, y0 + half, x0 + side, y0 + side)
    rows = row_boxes(layout, sites)
    cells, macros, _ = cell_boxes(layout, masters)
    in_notch = [box for box in rows if overlap_area(box, notch)] + [box for _, box in cells + macros if overlap_area(box, notch)]
    hard = any(kind == "hard" and inside(notch, box) for kind, _, box in layout.blockages)
    clear = layout.units // 5
    inner = (notch[0] + clear, notch[1] + clear, notch[2], notch[3])
    blocked_layers = {layer for kind, layer, box in layout.blockages if kind == "layer" and inside(inner, box)}
    missing = [layer for layer in ROUTING_LAYERS if layer not in blocked_layers]
    results.item("notch", not in_notch and hard and not missing,
                 f"{len(in_notch)} rows or cells in the notch; placement blockage {'present' if hard else 'missing'};"
                 f" routing blockage missing on {missing if missing else 'no layer'}")

    halo = round(HALO_UM * layout.units)
    crowded = []
    for component, box in macros:
        zone = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
        rows_near = sum(1 for row in rows if overlap_area(row, zone))
        cells_near = [cell.name for cell, cell_box in cells if overlap_area(cell_box, zone)]
        if rows_near or cells_near:
            crowded.append(f"{component.name} ({rows_near} rows, {len(cells_near)} cells)")
    results.item("halos", not crowded, f"{len(macros)} macros keep {HALO_UM:g} um clear of rows and cells"
                 if not crowded else f"{len(crowded)} macros have rows or cells within {HALO_UM:g} um, such as {crowded[0]}")


def check_macros(results, layout, masters, geometry, margin, expected):
    x0, y0, side, half = geometry
    _, macros, _ = cell_boxes(layout, masters)
    bad_orient = [f"{c.name} ({c.orient})" for c, _ in macros if c.orient not in ORIENTATIONS]
    results.item("macro_orientation", not bad_orient and len(macros) == expected,
                 f"{len(macros)} macros (expected {expected}), all R0 or MY" if not bad_orient
                 else f"{len(bad_orient)} not R0 or MY, such as {bad_orient[0]}")

    # Pins on M4 tracks, and the pin column 10 nm inside an M5 track
    m4_origin, m4_pitch = layout.tracks.get(("M4", "Y"), (12, 48))
    m5_origin, m5_pitch = layout.tracks.get(("M5", "X"), (12, 48))
    off_grid = []
    for component, box in macros:
        pin_edge = box[0] if component.orient == "N" else box[2]
        wanted = 10 if component.orient == "N" else m5_pitch - 10
        if (box[1] + PIN_OFFSET_DBU - m4_origin) % m4_pitch or (pin_edge - m5_origin) % m5_pitch != wanted:
            off_grid.append(component.name)
    results.item("macro_grid", not off_grid and all(c.status in ("FIXED", "FIRM") for c, _ in macros),
                 "every macro fixed, its pins on M4 tracks and its pin column between M5 tracks" if not off_grid
                 else f"{len(off_grid)} off the grid, such as {off_grid[0]}")

    # Mirrored pairs facing a channel, with soft blockages over open mouths
    by_row = collections.defaultdict(list)
    for component, box in macros:
        by_row[box[1]].append((box, component))
    unpaired, narrow, open_mouths = [], [], []
    core_low, core_high = y0 + margin, y0 + side - margin
    halo = round(HALO_UM * layout.units)
    soft = [box for kind, _, box in layout.blockages if kind == "soft"]
    for y, members in by_row.items():
        members.sort(key=lambda entry: entry[0][0])
        flipped = [entry for entry in members if entry[1].orient == "FN"]
        plain = [entry for entry in members if entry[1].orient == "N"]
        if len(flipped) != len(plain):
            unpaired.extend(entry[1].name for entry in members)
            continue
        for box, component in flipped:
            partners = [entry for entry in plain if entry[0][0] >= box[2]]
            if not partners:
                unpaired.append(component.name)
                continue
            partner_box, partner = min(partners, key=lambda entry: entry[0][0])
            width = partner_box[0] - box[2]
            if width < MIN_CHANNEL_UM * layout.units:
                narrow.append(f"{component.name} to {partner.name} ({layout.um(width):g} um)")
            for edge in (box[1], box[3]):
                if edge - core_low <= halo or core_high - edge <= halo:
                    continue
                mouth = (box[2], edge - 1, partner_box[0], edge + 1)
                if not any(overlap_area(mouth, blockage) for blockage in soft):
                    open_mouths.append(f"{component.name} at y {layout.um(edge):g}")
    results.item("macro_pairs", not unpaired and not narrow,
                 f"{len(macros) // 2} mirrored pairs, each facing a channel of at least {MIN_CHANNEL_UM:g} um"
                 if not unpaired and not narrow else f"unpaired {unpaired[:2]}, narrow {narrow[:2]}")
    results.item("channel_mouths", not open_mouths,
                 "a soft placement blockage covers every open channel mouth" if not open_mouths
                 else f"{len(open_mouths)} mouths without a soft blockage, such as {open_mouths[0]}")


def check_pins(results, layout, geometry):
    x0, y0, side, half = geometry
    problems = collections.defaultdict(list)
    counts = collections.Counter()
    for pin in layout.pins.values():
        group = next((name for name, pattern in PIN_GROUPS if pattern.match(pin.name)), None)
        if group is None:
            problems["ungrouped"].append(pin.name)
            continue
        counts[group] += 1
        box = pin.box
        if box is None:
            problems[group].append(f"{pin.name} unplaced")
            continue
        if pin.layer not in SIGNAL_LAYERS:
            problems[group].append(f"{pin.name} on {pin.layer}")
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        on_edge = {
            "west": box[0] == x0,
            "notch_west": box[2] == x0 + half and y0 + half <= middle_y <= y0 + side,
            "notch_north": box[3] == y0 + half and x0 + half <= middle_x <= x0 + side,
            "south": box[1] == y0,
            "north": box[3] == y0 + side and x0 <= middle_x <= x0 + half,
        }[group]
        if not on_edge:
            problems[group].append(f"{pin.name} at ({layout.um(middle_x):g}, {layout.um(middle_y):g})")
        if pin.name == "core_clk" and abs(middle_y - (y0 + half)) > layout.units:
            problems[group].append(f"core_clk {layout.um(middle_y - y0 - half):+g} um from the west midpoint")
    for name, _ in PIN_GROUPS:
        faults = problems.get(name, [])
        results.item(f"pins_{name}", counts[name] > 0 and not faults,
                     f"{counts[name]} pins" + (f"; {len(faults)} misplaced, such as {faults[0]}" if faults else ""))
    results.item("pins_grouped", not problems["ungrouped"],
                 "every signal port belongs to a pin group" if not problems["ungrouped"]
                 else f"ports outside every group: {problems['ungrouped'][:4]}")


def read_settings(config, names):
    """Values of the flow settings, as make reads them, so that included settings count too."""
    rule = "show: ; @" + "; ".join(f"echo '{name}=$({name})'" for name in names)
    run = subprocess.run(["make", "--no-print-directory", "-s", "-f", config, "--eval", rule, "show"],
                         capture_output=True, text=True)
    if run.returncode:
        raise ValueError(run.stderr.strip() or f"make exited with {run.returncode}")
    return dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)


def check_settings(results, layout, config):
    if not config or not os.path.exists(config):
        results.item("routing_layers", False, f"cannot run: no flow settings at {config}")
        results.item("die_side", False, f"cannot run: no flow settings at {config}")
        return
    try:
        found = read_settings(config, ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "DIE_SIDE"))
    except (OSError, ValueError) as error:
        results.item("routing_layers", False, f"cannot run: {config} cannot be read: {error}")
        results.item("die_side", False, f"cannot run: {config} cannot be read: {error}")
        return
    ok = all(found.get(name) in SIGNAL_LAYERS for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"))
    results.item("routing_layers", ok, f"signals from {found.get('MIN_ROUTING_LAYER')} to {found.get('MAX_ROUTING_LAYER')}"
                 f" (allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]})")

    # The die is the bounding square, whose side the settings give
    xs = [x for x, _ in layout.die]
    side = layout.um(max(xs) - min(xs))
    try:
        wanted = float(found.get("DIE_SIDE", ""))
    except ValueError:
        wanted = None
    results.item("die_side", wanted is not None and abs(side - wanted) < 0.0005,
                 f"die side {side:g} um, flow settings {found.get('DIE_SIDE') or 'missing'} um")


def check_chains(results, layout, masters, record_path):
    if not record_path or not os.path.exists(record_path):
        results.item("chains", False, f"cannot run: no chain record at {record_path}")
        return
    with open(record_path) as stream:
        record = json.load(stream)["chains"]
    netlist = Netlist(layout, masters)
    registers = [name for name, component in layout.components.items()
                 if component.master in masters and is_register(masters[component.master])]
    plain = [name for name in registers if "SI" not in masters[layout.components[name].master].pins]
    results.item("scan_flops", not plain, f"{len(registers)} flip-flops, all scan flip-flops" if not plain
                 else f"{len(plain)} flip-flops without scan, such as {plain[0]}")

    gates = [name for name, component in layout.components.items() if component.master.startswith("ICG")]
    loose = [name for name in gates if netlist.serial_source(name, "SE")[0] != ("PIN", "scan_en")]
    results.item("clock_gate_tests", not loose, f"{len(gates)} clock gates, each with its test enable on scan_en"
                 if not loose else f"{len(loose)} clock gates with the test enable elsewhere, such as {loose[0]}")

    indexes = sorted(chain["index"] for chain in record)
    results.item("chain_count", indexes == list(range(CORE_CHAINS + 1)),
                 f"{len(record)} chains, numbered {indexes[0] if indexes else '-'} to {indexes[-1] if indexes else '-'}")
    core_lengths = [len(chain["flops"]) for chain in record if chain["index"] != RING_CHAIN]
    results.item("chain_balance", core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                 f"core chains of {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flip-flops,"
                 f" ring chain of {sum(len(c['flops']) for c in record if c['index'] == RING_CHAIN)}")

    chained = collections.Counter(Layout.plain(name["name"]) for chain in record for name in chain["flops"])
    missing = [name for name in registers if chained[name] == 0]
    repeated = [name for name, count in chained.items() if count > 1]
    results.item("chain_cover", not missing and not repeated,
                 "every flip-flop is in exactly one chain" if not missing and not repeated
                 else f"{len(missing)} left out (such as {missing[:1]}), {len(repeated)} in several chains")

    # Flip-flops that take data from another clock domain, or from a reset pin
    # through repeaters; every synchronous reset also reaches the reset pins
    # through the test-mode bypass, so only direct paths count for those.
    crossing = set()
    for name in registers:
        own = netlist.domain(name)
        data_net = layout.net_of.get((name, "D"))
        if data_net is None:
            continue
        sources = netlist.domains_behind(data_net)
        if netlist.reset_pin_behind(data_net) or any(d not in (own, "unclocked") for d in sources):
            crossing.add(name)

    mixed, broken, polarity, ends = [], [], [], []
    for chain in record:
        names = [Layout.plain(entry["name"]) for entry in chain["flops"]]
        expected = "core_clk" if chain["index"] != RING_CHAIN else "ring_clk"
        domains = {netlist.domain(name) for name in names if name in layout.components}
        if domains != {f"{expected}:rise"} or chain["clock"] != expected:
            mixed.append(f"chain {chain['index']}: {sorted(domains)}")

        # Trace each link back from its SI, counting inversions on the way
        stored_inverted = False
        previous = ("PIN", chain["scan_in"])
        for position, name in enumerate(names):
            source, inversions = netlist.serial_source(name, "SI") if name in layout.components else (None, 0)
            expected_source = previous if previous[0] == "PIN" else (previous[0], "QN")
            if source != expected_source:
                broken.append(f"chain {chain['index']} at {name}")
                break
            if position > 0:
                stored_inverted = not stored_inverted
            stored_inverted ^= bool(inversions % 2)
            if stored_inverted != chain["flops"][position]["stored_inverted"]:
                polarity.append(f"chain {chain['index']} at {name}")
            previous = (name, "QN")
        else:
            out_pin = layout.pins.get(chain["scan_out"])
            out_net = out_pin.net if out_pin else None
            driver = netlist.driver.get(out_net)
            inversions = 0
            while driver and driver[0] != "PIN" and is_repeater(layout.components[driver[0]].master):
                inversions += "INV" in layout.components[driver[0]].master
                driver = netlist.driver.get(netlist.input_net(driver[0]))
            if driver != (names[-1], "QN") if names else True:
                broken.append(f"chain {chain['index']} at {chain['scan_out']}")
            elif (not stored_inverted) ^ bool(inversions % 2) != chain["inverting"]:
                polarity.append(f"chain {chain['index']} at {chain['scan_out']}")

        # A crossing flip-flop may not sit at either end
        for name in {names[0], names[-1]} if names else set():
            if name in crossing:
                ends.append(f"chain {chain['index']}: {name}")
    results.item("chain_clocks", not mixed, "every chain stays on one clock edge, chain 16 on ring_clk and the rest on core_clk"
                 if not mixed else f"{len(mixed)} chains mix or miss clocks, such as {mixed[0]}")
    results.item("chain_links", not broken, "every chain runs from scan_in through each flip-flop's SI to scan_out"
                 if not broken else f"{len(broken)} chains broken, such as {broken[0]}")
    results.item("chain_polarity", not polarity, "the record's polarities match the layout"
                 if not polarity else f"{len(polarity)} polarities differ, such as {polarity[0]}")
    results.item("chain_ends", not ends, f"no chain starts or ends on one of the {len(crossing)} synchronizer first stages"
                 if not ends else f"{len(ends)} chain ends on a first stage, such as {ends[0]}")


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan, placement and scan chains of Soapberry-TC.")
    parser.add_argument("--def", dest="layout", required=True, help="placed layout")
    parser.add_argument("--global-def", help="layout after global placement, before repair")
    parser.add_argument("--config", help="flow settings (config.mk)")
    parser.add_argument("--chains", help="scan chain record (JSON)")
    parser.add_argument("--macros", type=int, required=True, help="number of macros the design holds")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's cells and macros")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
                                   + [os.path.join(platform, name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")])
    results = Results()
    print(f"Checking {arguments.layout}", flush=True)
    try:
        masters, sites = read_lef(lefs)
        layout = Layout(arguments.layout)
    except (OSError, TypeError, ValueError, IndexError) as error:
        results.item("inputs", False, f"cannot read the layout or its LEF: {error}")
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    geometry = check_outline(results, layout)
    if geometry:
        row_x = [row[1] for row in layout.rows]
        margin = min(row_x) - geometry[0] if row_x else 0
        check_utilization(results, layout, masters, geometry, margin)
        check_corner_density(results, arguments.global_def, masters, sites, geometry, True)
        check_corner_density(results, arguments.layout, masters, sites, geometry, False)
        check_keepouts(results, layout, masters, sites, geometry)
        check_macros(results, layout, masters, geometry, margin, arguments.macros)
        check_pins(results, layout, geometry)
    check_settings(results, layout, arguments.config)
    check_chains(results, layout, masters, arguments.chains)
    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
