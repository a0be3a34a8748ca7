#!/usr/bin/env python3
# Spare-cell report

import argparse
import collections
import math
import os
import re
import sys
import time

# Pin channels, found as the field script finds them
CHANNEL_GAP_UM = 20.0
CHANNEL_MOUTH_UM = 4.0

SPARE_NAME = re.compile(r"^(spare_g\d+)_(\w+)$")
TIE_PINS = {"TIELO": ("L", "lo"), "TIEHI": ("H", "hi")}

# Rows of the distance search are widened until every site's nearest spare is
# known to lie within them.
SEARCH_START_UM = 30.0

Spare = collections.namedtuple("Spare", "name group role master x y orient status dont_touch width height pins")
Pin = collections.namedtuple("Pin", "name direction net")
Row = collections.namedtuple("Row", "name x0 y0 x1 y1 orient site site_width spacing count")
Macro = collections.namedtuple("Macro", "name master x0 y0 x1 y1 orient")


class DumpError(Exception):
    pass


class Dump:
    FIELDS = {"design": 3, "die": 5, "core": 5, "row": 11, "macro": 8, "total": 4, "end": 5}

    def __init__(self, stage, path):
        self.stage = stage
        self.path = path
        self.units = None
        self.die = self.core = None
        self.rows, self.macros, self.spares, self.nets, self.totals = [], [], {}, {}, {}
        self.ended = False
        if not os.path.exists(path):
            raise DumpError(f"no dump at {path}, so the stage's database is missing or its dump failed")
        try:
            with open(path) as stream:
                for number, line in enumerate(stream, 1):
                    try:
                        self.read_line(line.rstrip("\n").split("\t"))
                    except (ValueError, IndexError, KeyError) as error:
                        raise DumpError(f"{path}:{number}: unparsed line ({error}): {line.strip()[:120]}")
        except OSError as error:
            raise DumpError(f"{path}: cannot read ({error.strerror})")
        if not self.ended:
            raise DumpError(f"{path}: no end line, so the dump is cut short")

    def read_line(self, fields):
        kind = fields[0]
        if self.ended:
            raise ValueError("line after the end line")
        if kind in self.FIELDS and len(fields) != self.FIELDS[kind]:
            raise ValueError(f"{len(fields)} fields where {self.FIELDS[kind]} are expected")
        if kind == "design":
            self.units = int(fields[2])
        elif kind in ("die", "core"):
            setattr(self, kind, tuple(int(value) for value in fields[1:5]))
        elif kind == "row":
            self.rows.append(Row(fields[1], *(int(value) for value in fields[2:6]), fields[6], fields[7],
                                 *(int(value) for value in fields[8:11])))
        elif kind == "macro":
            self.macros.append(Macro(fields[1], fields[2], *(int(value) for value in fields[3:7]), fields[7]))
        elif kind == "spare":
            if len(fields) < 10:
                raise ValueError(f"{len(fields)} fields where at least 10 are expected")
            match = SPARE_NAME.match(fields[1])
            if not match:
                raise ValueError(f"{fields[1]} is not named as a spare of the field")
            pins = {}
            for text in fields[10:]:
                name, direction, net = text.split(":", 2)
                if direction not in ("input", "output", "inout"):
                    raise ValueError(f"pin {name} has direction {direction}")
                pins[name] = Pin(name, direction, None if net == "-" else net)
            if fields[6] not in ("FIRM", "PLACED", "LOCKED", "FIXED", "COVER", "SUGGESTED", "UNPLACED", "NONE"):
                raise ValueError(f"placement status {fields[6]}")
            if fields[7] not in ("0", "1"):
                raise ValueError(f"dont_touch {fields[7]}")
            self.spares[fields[1]] = Spare(fields[1], match.group(1), match.group(2), fields[2], int(fields[3]),
                                           int(fields[4]), fields[5], fields[6], fields[7] == "1",
                                           int(fields[8]), int(fields[9]), pins)
        elif kind == "net":
            if len(fields) < 3:
                raise ValueError("a net line needs a name and its protection")
            self.nets[fields[1]] = [tuple(text.split(":", 1)) for text in fields[3:]]
            if any(len(pin) != 2 for pin in self.nets[fields[1]]):
                raise ValueError("a pin of the net is not instance:pin")
        elif kind == "total":
            self.totals[fields[1]] = (int(fields[2]), float(fields[3]))
        elif kind == "end":
            counts = [int(value) for value in fields[1:5]]
            found = [len(self.rows), len(self.macros), len(self.spares), len(self.nets)]
            if counts != found:
                raise ValueError(f"the end line counts {counts} rows, macros, spares and nets, the dump holds {found}")
            for name in ("standard", "without_spares", "spares", "fill", "taps", "macros"):
                if name not in self.totals:
                    raise ValueError(f"no total of {name}")
            if self.units is None or self.die is None or self.core is None:
                raise ValueError("no design, die or core line")
            self.ended = True
        else:
            raise ValueError(f"unknown record {kind}")

    def um(self, value):
        return value / self.units


def kind_of(master):
    return master.split("_ASAP7")[0]


# Use of a spare
def is_used(dump, spare):
    low = f"{spare.group}_lo"
    prefix = spare.master[:5]
    if prefix in TIE_PINS:
        pin_name, side = TIE_PINS[prefix]
        own = f"{spare.group}_{side}"
        pin = spare.pins.get(pin_name)
        if pin is None or pin.net != own:
            return True
        # The low net reaches the group's own inputs, the high net nothing else
        return any(instance != spare.name and (side == "hi" or not instance.startswith(spare.group + "_"))
                   for instance, _ in dump.nets.get(own, []))
    if spare.master.startswith("SDF"):
        pin = spare.pins.get("D")
        return pin is None or pin.net != low
    outputs = [pin for pin in spare.pins.values() if pin.direction == "output"]
    inputs = [pin for pin in spare.pins.values() if pin.direction == "input"]
    return any(pin.net for pin in outputs) or any(pin.net != low for pin in inputs)


# Pin channels of the mirrored macro pairs
def pin_channels(dump):
    gap = CHANNEL_GAP_UM * dump.units
    mouth = CHANNEL_MOUTH_UM * dump.units
    channels = []
    for macro in dump.macros:
        if macro.orient != "MY":
            continue
        partners = [other.x0 for other in dump.macros if other.orient == "R0" and other.x0 >= macro.x1
                    and other.y0 < macro.y1 and other.y1 > macro.y0]
        if partners and min(partners) - macro.x1 < gap:
            channels.append((macro.x1, macro.y0 - mouth, min(partners), macro.y1 + mouth))
    return channels


# Centres of every standard-cell site, row by row
def site_rows(dump, channels, numpy):
    by_y = collections.defaultdict(list)
    for row in dump.rows:
        step = row.spacing or row.site_width
        centres = row.x0 + row.site_width / 2 + step * numpy.arange(row.count, dtype=numpy.float64)
        by_y[(row.y0 + row.y1) / 2].append(centres)
    rows = []
    for y in sorted(by_y):
        xs = numpy.concatenate(by_y[y])
        outside = numpy.ones(len(xs), dtype=bool)
        for x0, y0, x1, y1 in channels:
            if y0 <= y <= y1:
                outside &= ~((xs >= x0) & (xs <= x1))
        rows.append((y, xs, outside))
    return rows


# Largest distance from a site to the nearest point, over all sites and outside the channels
def farthest_sites(rows, points, numpy, start):
    worst = {"all": (-1.0, None), "outside": (-1.0, None)}
    px, py = points[:, 0], points[:, 1]
    for y, xs, outside in rows:
        reach = start
        while True:
            near = numpy.abs(py - y) <= reach
            if near.any():
                dy2 = (py[near] - y) ** 2
                nearest = ((xs[:, None] - px[near][None, :]) ** 2 + dy2[None, :]).min(axis=1)
                if near.all() or nearest.max() <= reach * reach:
                    break
            reach *= 2
        for name, mask in (("all", None), ("outside", outside)):
            values = nearest if mask is None else numpy.where(mask, nearest, -1.0)
            index = int(values.argmax())
            if values[index] > worst[name][0]:
                worst[name] = (float(values[index]), (float(xs[index]), y))
    return {name: (math.sqrt(value) if value >= 0 else None, place) for name, (value, place) in worst.items()}


def l_core_area(dump):
    """The L core as the floorplan check takes it: the south band and the west arm above it."""
    dx0, dy0, dx1, _ = dump.die
    margin = dump.core[0] - dx0
    side = dx1 - dx0
    half = side // 2
    pieces = [(dx0 + margin, dy0 + margin, dx0 + side - margin, dy0 + half - margin),
              (dx0 + margin, dy0 + half - margin, dx0 + half - margin, dy0 + side - margin)]
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces)


class Report:
    def __init__(self, path):
        self.lines = []
        self.path = path
        self.failures = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.say(f"FAIL {text}")

    def write(self):
        if self.path:
            with open(self.path, "w") as stream:
                stream.write("\n".join(self.lines) + "\n")


def table(report, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        report.say("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                                    for index, (cell, width) in enumerate(zip(row, widths))))


def check_stages(report, dumps, limit):
    first = dumps[0]
    if not first.spares:
        report.fail(f"{first.stage}: no spare cells in {first.path}")
        return
    for dump in dumps[1:]:
        changes = []
        for name, spare in sorted(first.spares.items()):
            later = dump.spares.get(name)
            if later is None:
                changes.append(f"{name} removed")
                continue
            if later.master != spare.master:
                changes.append(f"{name} master {spare.master} -> {later.master}")
            if (later.x, later.y) != (spare.x, spare.y):
                changes.append(f"{name} moved ({first.um(spare.x):.3f}, {first.um(spare.y):.3f}) ->"
                               f" ({dump.um(later.x):.3f}, {dump.um(later.y):.3f}) um")
            if later.orient != spare.orient:
                changes.append(f"{name} orientation {spare.orient} -> {later.orient}")
        for change in changes[:limit]:
            report.fail(f"{dump.stage}: {change}")
        if len(changes) > limit:
            report.fail(f"{dump.stage}: {len(changes) - limit} more changes")
        added = sorted(set(dump.spares) - set(first.spares))
        if added:
            report.say(f"  {dump.stage}: {len(added)} spare-named cells not in {first.stage}, such as {added[0]}")


def main():
    parser = argparse.ArgumentParser(description="Check and measure the spare-cell field stage by stage.")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DUMP",
                        help="a stage's dump, in flow order; the first is the stage that creates the field")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--limit", type=int, default=20, help="changes listed for each stage")
    args = parser.parse_args()
    started = time.monotonic()
    report = Report(args.report)

    # Read the dumps
    dumps = []
    for text in args.stage:
        stage, _, path = text.partition("=")
        if not path:
            report.fail(f"{text}: give a stage as NAME=DUMP")
            continue
        try:
            dumps.append(Dump(stage, path))
        except DumpError as error:
            report.fail(f"{stage}: {error}")
    if not args.stage:
        report.fail("no stage given")
    report.say("Stages")
    table(report, ["stage", "spares", "FIRM", "dont_touch", "dump"],
          [[dump.stage, len(dump.spares), sum(spare.status == "FIRM" for spare in dump.spares.values()),
            sum(spare.dont_touch for spare in dump.spares.values()), dump.path] for dump in dumps])
    if not dumps:
        report.say(f"spare_report: FAIL: {len(report.failures)} failures, first: {report.failures[0]}")
        report.write()
        return 1

    # Hold every spare of the first stage through the later ones
    report.say()
    report.say(f"Spares of {dumps[0].stage} in later stages (master, location, orientation)")
    before = len(report.failures)
    check_stages(report, dumps, args.limit)
    if len(dumps) == 1:
        report.say("  no later stage to compare")
    elif len(report.failures) == before:
        report.say(f"  all {len(dumps[0].spares)} kept in {len(dumps) - 1} later stages")

    last = dumps[-1]
    if not last.spares:
        report.fail(f"{last.stage}: no spare cells in {last.path}")
    units2 = last.units * last.units
    standard_count = last.totals["standard"][0] - last.totals["fill"][0]
    standard_area = last.totals["standard"][1] - last.totals["fill"][1]

    # Count and use of each kind
    report.say()
    report.say(f"Spares of {last.stage} by kind (shares of the {standard_count} standard cells and"
               f" {standard_area:.2f} um2, taps included, fill and decap left out)")
    kinds = collections.OrderedDict()
    for spare in last.spares.values():
        kinds.setdefault(kind_of(spare.master), []).append(spare)
    rows = []
    used_of = {}
    for kind, spares in kinds.items():
        area = sum(spare.width * spare.height for spare in spares) / units2
        used = [spare for spare in spares if is_used(last, spare)]
        used_of[kind] = {spare.name for spare in used}
        rows.append([kind, len(spares), f"{area:.3f}", f"{100 * len(spares) / standard_count:.3f}",
                     f"{100 * area / standard_area:.3f}", len(used), len(spares) - len(used)])
    spare_area = sum(spare.width * spare.height for spare in last.spares.values()) / units2
    used_total = sum(len(names) for names in used_of.values())
    rows.append(["total", len(last.spares), f"{spare_area:.3f}", f"{100 * len(last.spares) / standard_count:.3f}",
                 f"{100 * spare_area / standard_area:.3f}", used_total, len(last.spares) - used_total])
    table(report, ["kind", "cells", "area um2", "% cells", "% area", "used", "free"], rows)
    groups = {spare.group for spare in last.spares.values()}
    report.say(f"  {len(groups)} groups; used means an output drives a net or an input left the group's tie net"
               " (the flop: D off the tie net; a tie: its net reaches another cell)")

    # Distance from every site to the nearest free spare of each kind
    report.say()
    try:
        import numpy
    except ImportError:
        report.fail("numpy is not installed, so the distances cannot be measured")
        numpy = None
    if numpy is not None:
        channels = pin_channels(last)
        rows_of_sites = site_rows(last, channels, numpy)
        sites = sum(len(xs) for _, xs, _ in rows_of_sites)
        outside = sum(int(mask.sum()) for _, _, mask in rows_of_sites)
        report.say(f"Largest distance from a site centre to the centre of the nearest free spare of each kind"
                   f" ({sites} sites in {len(last.rows)} row segments, {sites - outside} of them in"
                   f" {len(channels)} pin channels), um")
        rows = []
        for kind, spares in kinds.items():
            free = [spare for spare in spares if spare.name not in used_of[kind]]
            if not free:
                rows.append([kind, 0, "none free", "", "none free", ""])
                continue
            points = numpy.array([(spare.x + spare.width / 2, spare.y + spare.height / 2) for spare in free],
                                 dtype=numpy.float64)
            worst = farthest_sites(rows_of_sites, points, numpy, SEARCH_START_UM * last.units)
            cells = [len(free)]
            for name in ("all", "outside"):
                distance, place = worst[name]
                if distance is None:
                    cells += ["no site", ""]
                else:
                    cells += [f"{last.um(distance):.2f}", f"({last.um(place[0]):.2f}, {last.um(place[1]):.2f})"]
            rows.append([kind] + cells)
        table(report, ["kind", "free", "all sites", "worst site", "outside channels", "worst site"], rows)
        in_channels = sorted({spare.group for spare in last.spares.values()
                              if any(spare.x < x1 and spare.x + spare.width > x0 and spare.y < y1
                                     and spare.y + spare.height > y0 for x0, y0, x1, y1 in channels)})
        report.say(f"  groups in a pin channel: {len(in_channels)}{': ' + ', '.join(in_channels) if in_channels else ''}")

    # Utilization and cell counts
    report.say()
    without_count = last.totals["without_spares"][0] - last.totals["fill"][0]
    without_area = last.totals["without_spares"][1] - last.totals["fill"][1]
    macro_area = last.totals["macros"][1]
    row_area = sum((row.x1 - row.x0) * (row.y1 - row.y0) for row in last.rows) / units2
    core_area = l_core_area(last) / units2
    taps = last.totals["taps"][0]
    report.say(f"Utilization of {last.stage}")
    table(report, ["", "with spares", "without spares"], [
        ["standard cells", standard_count, without_count],
        ["standard cells without taps", standard_count - taps, without_count - taps],
        ["standard-cell area, um2", f"{standard_area:.2f}", f"{without_area:.2f}"],
        [f"over the rows ({row_area:.1f} um2), %", f"{100 * standard_area / row_area:.2f}",
         f"{100 * without_area / row_area:.2f}"],
        [f"cells, taps, macros over the L core ({core_area:.1f} um2), %",
         f"{100 * (standard_area + macro_area) / core_area:.2f}", f"{100 * (without_area + macro_area) / core_area:.2f}"],
    ])
    report.say(f"  standard-cell area counts taps and leaves out fill and decap ({last.totals['fill'][0]} cells);"
               f" the L core is the floorplan check's; {last.totals['macros'][0]} macros, {macro_area:.1f} um2")

    report.say()
    elapsed = time.monotonic() - started
    if report.failures:
        report.say(f"spare_report: FAIL: {len(report.failures)} failures, first: {report.failures[0]} ({elapsed:.1f} s)")
    else:
        report.say(f"spare_report: PASS: {len(dumps[0].spares)} spares of {dumps[0].stage} kept master, location"
                   f" and orientation through {last.stage}, {used_total} used ({elapsed:.1f} s)")
    report.write()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
