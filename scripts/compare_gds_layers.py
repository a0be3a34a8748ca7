#!/usr/bin/env python3
# Mask layers of two GDS files

import argparse
import collections
import multiprocessing
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change must leave as they are
# Every layer of the map that is not a metal or via layer from M1 and V1 up
# is held to no difference. These are the ones the map is expected to name.
# Regular threshold cells carry no implant layer of their own in ASAP7.
FROZEN = {
    "well": "n-well",
    "fin": "fins",
    "Gate": "gate (poly)",
    "Dummy": "dummy gates at cell edges",
    "GCut": "gate cuts",
    "Active": "active areas",
    "Nselect": "n+ implant",
    "Pselect": "p+ implant",
    "LIG": "local interconnect to the gates",
    "LISD": "local interconnect to sources and drains",
    "V0": "cuts from local interconnect to M1, drawn inside the cells",
    "SDT": "source and drain trench contacts",
    "SLVT": "super-low threshold implant",
    "LVT": "low threshold implant",
    "SRAMVT": "SRAM threshold implant",
    "SRAMDRC": "SRAM rule marker",
    "BOUNDARY": "cell boundaries",
}
OTHER_REASON = "not a metal or via layer"
UNMAPPED_REASON = "not in the layer map"

METAL = re.compile(r"^M(\d+)$")
VIA = re.compile(r"^V(\d+)$")

# Locations listed for one layer
SHOWN = 5


class CompareError(Exception):
    pass


# Read the layer map
# A KLayout layer properties file (.lyp) names each layer in its own words, as
# "19 / 0 M1 drawing" or "M1 drawing - 19/0", and may hold display entries
# without a name, which are left out. A stream layer map (.layermap) gives
# name, purpose, layer and datatype on each line.
def read_layer_map(path):
    if not os.path.isfile(path):
        raise CompareError(f"layer map {path} is missing")
    with open(path, errors="replace") as stream:
        text = stream.read()
    entries = {}
    if text.lstrip().startswith("<"):
        try:
            root = ElementTree.fromstring(text)
        except ElementTree.ParseError as error:
            raise CompareError(f"layer map {path} does not parse: {error}") from None
        for properties in root.iter("properties"):
            source = (properties.findtext("source") or "").strip()
            label = (properties.findtext("name") or "").strip()
            if not source:
                continue
            match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
            if not match:
                raise CompareError(f"layer map {path}: source {source!r} is not a layer/datatype")
            words = re.sub(r"\s+-\s+\d+/\d+$", "", re.sub(r"^\d+\s*/\s*\d+\s+", "", label)).split()
            if not words:
                continue
            entries[(int(match[1]), int(match[2]))] = (words[0], " ".join(words[1:]) or "drawing")
    else:
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise CompareError(f"layer map {path}:{number}: {line.strip()!r} is not NAME PURPOSE LAYER DATATYPE")
            entries.setdefault((int(words[2]), int(words[3])), (words[0], words[1]))
    if not entries:
        raise CompareError(f"layer map {path} names no layer")

    names = {name for name, _ in entries.values()}
    missing = sorted(set(FROZEN) - names)
    if missing:
        raise CompareError(f"layer map {path} names no layer {', '.join(missing)}; "
                           "the comparison needs a map of every layer of the kit")
    return entries


# Sort one layer into its rule
def classify(name):
    if name is None:
        return "frozen", UNMAPPED_REASON
    metal = METAL.match(name)
    via = VIA.match(name)
    if metal and int(metal[1]) == 1:
        return "landing", "M1 may differ only at via landings"
    if metal and int(metal[1]) >= 2 or via and int(via[1]) >= 1:
        return "metal", "metal and via masks are made again"
    return "frozen", FROZEN.get(name, OTHER_REASON)


def read_gds(path, top_name, role):
    if not os.path.isfile(path):
        raise CompareError(f"{role} GDS {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{role} GDS {path} does not read: {error}") from None
    if top_name:
        if not layout.has_cell(top_name):
            raise CompareError(f"{role} GDS {path} holds no cell {top_name}")
        top = layout.cell(top_name)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{role} GDS {path} has {len(tops)} top cells "
                               f"({', '.join(cell.name for cell in tops)}); name one with --top")
        top = tops[0]
    return layout, top


# Both layouts are read once and shared with the workers through fork
LAYOUTS = {}
STORE = None


def shapes(role, spec):
    global STORE
    # Keep every polygon whole, so that the counts are those of the files
    if STORE is None:
        STORE = db.DeepShapeStore()
        STORE.threads = 1
        STORE.max_vertex_count = 0
        STORE.max_area_ratio = 0
    layout, top = LAYOUTS[role]
    index = layout.find_layer(db.LayerInfo(*spec))
    if index is None:
        return db.Region(), collections.Counter()
    region = db.Region(top.begin_shapes_rec(index), STORE)
    texts = collections.Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())
    return region, texts


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def layer_name(spec):
    return f"{spec[0]}/{spec[1]}"


def locations(region, dbu):
    return [f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})"
            for box in (polygon.bbox() for polygon in region.each())][:SHOWN]


# Compare one layer over the whole top cell
# The count is the number of polygons of the flat, merged XOR of both files,
# so a shape cut or joined differently but covering the same area counts as
# no difference.
def compare_layer(task):
    spec, kind, landing_layers, margin = task
    started = time.monotonic()
    base, base_texts = shapes("base", spec)
    changed, changed_texts = shapes("changed", spec)
    dbu = LAYOUTS["base"][0].dbu
    result = {
        "spec": spec,
        "base": base.count(),
        "changed": changed.count(),
        "base_texts": sum(base_texts.values()),
        "changed_texts": sum(changed_texts.values()),
        "texts": sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values()),
        "differing": 0,
        "area": 0.0,
        "where": [],
        "outside": 0,
        "outside_where": [],
    }
    difference = base ^ changed
    if not difference.is_empty():
        difference = difference.flatten().merged()
        result["differing"] = difference.count()
        result["area"] = difference.area() * dbu * dbu
        result["where"] = locations(difference, dbu)

        # Keep what lies outside every V1 cut of either file grown by the margin
        if kind == "landing":
            outside = difference
            for role in ("base", "changed"):
                for cut_spec in landing_layers:
                    cuts, _ = shapes(role, cut_spec)
                    outside = outside - cuts.sized(margin)
            outside = outside.flatten().merged()
            result["outside"] = outside.count()
            result["outside_where"] = locations(outside, dbu)
    result["seconds"] = time.monotonic() - started
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files layer by layer over the flattened top cell and hold a "
                    "metal-only change to the metal and via masks.")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell in both files; without it each file must have one top cell")
    parser.add_argument("--layer-map", required=True, help="the kit's layer properties (.lyp) or stream layer map")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--landing-margin", type=float, default=0.002,
                        help="growth of every V1 cut on each side that an M1 difference may lie in, in um "
                             "(default 0.002, the M1 enclosure of VIA12 at the cut's ends)")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes (default 4)")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds before the comparison fails (default 1800)")
    args = parser.parse_args()

    started = time.monotonic()
    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(verdict, code):
        say(verdict)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        sys.exit(code)

    if os.path.exists(args.out):
        os.remove(args.out)

    try:
        # Read the map and both files
        for role, path in (("base", args.base), ("changed", args.changed)):
            if not os.path.isfile(path):
                raise CompareError(f"{role} GDS {path} is missing")
        layer_map = read_layer_map(args.layer_map)
        say(f"compare_gds_layers: layer map {args.layer_map}, {len(layer_map)} layers")
        for role, path in (("base", args.base), ("changed", args.changed)):
            layout, top = read_gds(path, args.top, role)
            LAYOUTS[role] = (layout, top)
            say(f"compare_gds_layers: {role} {path}, top cell {top.name}, "
                f"{top.child_instances()} instances in the top, {layout.cells()} cells, "
                f"read at {time.monotonic() - started:.1f} s")
        base_dbu = LAYOUTS["base"][0].dbu
        if abs(LAYOUTS["changed"][0].dbu - base_dbu) > 1e-12:
            raise CompareError(f"database units differ: {base_dbu} um in the base, "
                               f"{LAYOUTS['changed'][0].dbu} um in the changed file")

        # Take every layer/datatype of either file
        specs = sorted({(info.layer, info.datatype)
                        for layout, _ in LAYOUTS.values()
                        for info in (layout.get_info(index) for index in layout.layer_indexes())})
        landing_layers = [spec for spec, (name, purpose) in layer_map.items() if name == "V1" and purpose == "drawing"]
        if not landing_layers:
            raise CompareError(f"layer map {args.layer_map} names no V1 drawing layer")
        margin = round(args.landing_margin / base_dbu)
        tasks = []
        for spec in specs:
            name = layer_map.get(spec, (None, None))[0]
            tasks.append((spec, classify(name)[0], landing_layers, margin))
        say(f"compare_gds_layers: {len(specs)} layers in either file, {args.jobs} workers")

        # Compare the layers in worker processes
        results = {}
        context = multiprocessing.get_context("fork")
        with context.Pool(args.jobs) as pool:
            pending = pool.imap_unordered(compare_layer, tasks)
            for _ in tasks:
                remaining = args.timeout - (time.monotonic() - started)
                if remaining <= 0:
                    raise CompareError(f"comparison did not finish in {args.timeout:.0f} s")
                try:
                    result = pending.next(timeout=remaining)
                except multiprocessing.TimeoutError:
                    raise CompareError(f"comparison did not finish in {args.timeout:.0f} s") from None
                results[result["spec"]] = result
                print(f"compare_gds_layers: {layer_name(result['spec'])} done in "
                      f"{result['seconds']:.1f} s, {result['differing']} differing polygons", flush=True)
    except CompareError as error:
        say(f"compare_gds_layers: {error}")
        finish("MASK LAYERS FAIL: the comparison could not run", 2)
    except Exception as error:
        say(f"compare_gds_layers: stopped by {type(error).__name__}: {error}")
        finish("MASK LAYERS FAIL: the comparison could not run", 2)

    # Tabulate every layer
    say()
    say(f"{'Layer':<8} {'Name':<18} {'Rule':<8} {'Base':>10} {'Changed':>10} {'Differing':>10} "
        f"{'Area um2':>11} {'Texts':>6}  Verdict")
    say(f"{'':<8} {'':<18} {'':<8} {'polygons':>10} {'polygons':>10} {'polygons':>10} {'':>11} {'differ':>6}")
    differ = []
    failures = []
    for spec in specs:
        result = results[spec]
        name, purpose = layer_map.get(spec, (None, None))
        kind, reason = classify(name)
        label = f"{name} {purpose}" if name else "unmapped"
        different = result["differing"] > 0 or result["texts"] > 0
        if not different:
            verdict = "same"
        elif kind == "metal":
            verdict = "differs"
        elif kind == "landing" and result["texts"]:
            verdict = "FAIL: its texts differ, and a via landing moves none"
        elif kind == "landing" and result["outside"]:
            verdict = f"FAIL: {count(result['outside'], 'polygon')} outside the V1 landings"
        elif kind == "landing":
            verdict = "differs, at V1 landings only"
        else:
            verdict = f"FAIL: must not differ ({reason})"
        if different:
            differ.append((spec, label, result))
        if verdict.startswith("FAIL"):
            failures.append((spec, label, result, verdict))
        say(f"{layer_name(spec):<8} {label:<18} {kind:<8} {result['base']:>10} {result['changed']:>10} "
            f"{result['differing']:>10} {result['area']:>11.6f} {result['texts']:>6}  {verdict}")

    # List what differs and what fails
    say()
    for spec, label, result in differ:
        say(f"DIFFERS {layer_name(spec)} {label}: {count(result['differing'], 'polygon')}, "
            f"{result['area']:.6f} um2, {count(result['texts'], 'text')}")
    for spec, label, result, verdict in failures:
        say(f"FAIL    {layer_name(spec)} {label}: {verdict[6:]}")
        where = result["outside_where"] if result["outside"] else result["where"]
        for location in where:
            say(f"        at {location} um")
    seconds = time.monotonic() - started
    memory = max(resource.getrusage(resource.RUSAGE_SELF).ru_maxrss,
                 resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss) / 1024
    say(f"compare_gds_layers: {len(specs)} layers compared, {len(differ)} differ, {len(failures)} fail, "
        f"in {seconds:.0f} s, largest process {memory:.0f} MB")
    if failures:
        finish(f"MASK LAYERS FAIL: {', '.join(label for _, label, _, _ in failures)}", 1)
    finish("MASK LAYERS PASS", 0)


if __name__ == "__main__":
    main()
