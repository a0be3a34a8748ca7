#!/usr/bin/env python3
# Altered copies of a routed GDS

import argparse
import os
import re
import shutil
import sys

import klayout.db as db

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SITE_UM = 0.054
MOVE_SITES = 3

# Layers of the kit's map
M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)

# Shapes around a cut, in um from its centre
# The cut and both landings are those of VIA12 in the technology LEF.
CUT = (-0.009, -0.009, 0.009, 0.009)
M1_LANDING = (-0.009, -0.011, 0.009, 0.011)
M1_LONG_LANDING = (-0.009, -0.011, 0.009, 0.017)
M2_WIRE = (-0.050, -0.009, 0.050, 0.009)
M1_WIRE = (-0.009, -0.030, 0.009, 0.030)

# Area around a spot that must hold no M1, V1 or M2 in the source
CLEAR = (-0.040, -0.060, 0.040, 0.060)


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        sys.exit(f"make_bad_copies: {path} holds no cell {top_name}")
    return layout, layout.cell(top_name)


def box(center, corners):
    x, y = center
    return db.DBox(x + corners[0], y + corners[1], x + corners[2], y + corners[3])


# Find the middles of filler cells that are clear of M1, V1 and M2
def clear_spots(layout, top, count):
    layers = [layout.find_layer(*spec) for spec in (M1, V1, M2)]
    fillers = sorted((inst.dbbox().center().y, inst.dbbox().center().x)
                     for inst in top.each_inst() if inst.cell.name.startswith("FILLER_ASAP7_75t"))
    spots = []
    for y, x in fillers[len(fillers) // 2:] + fillers[:len(fillers) // 2]:
        area = box((x, y), CLEAR).to_itype(layout.dbu)
        if all(top.begin_shapes_rec_touching(layer, area).at_end() for layer in layers):
            spots.append((x, y))
            if len(spots) == count:
                return spots
    sys.exit(f"make_bad_copies: found {len(spots)} clear filler cells, {count} needed")


def point(spot):
    return f"({spot[0]:.3f}, {spot[1]:.3f}) um"


def add(layout, top, spec, shape):
    top.shapes(layout.layer(*spec)).insert(shape)


def write(layout, folder, name, change):
    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)
    print(f"make_bad_copies: {path}: {change}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write copies of a routed GDS with one change each.")
    parser.add_argument("--gds", required=True, help="routed GDS to copy, which is only read")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"make_bad_copies: {args.gds} is missing")
    os.makedirs(args.out, exist_ok=True)

    # Copy the file byte for byte
    path = os.path.join(args.out, "same.gds")
    shutil.copyfile(args.gds, path)
    print(f"make_bad_copies: {path}: byte copy", flush=True)

    # Write it again unchanged
    layout, top = read(args.gds, args.top)
    write(layout, args.out, "rewritten", "read and written again, unchanged")

    # Move one standard cell east
    cells = sorted((inst.dbbox().center().y, inst.dbbox().center().x, inst.cell.name)
                   for inst in top.each_inst()
                   if STANDARD_CELL.search(inst.cell.name) and not PHYSICAL_CELL.match(inst.cell.name))
    y, x, name = cells[len(cells) // 2]
    for inst in top.each_inst():
        if inst.cell.name == name and inst.dbbox().center() == db.DPoint(x, y):
            moved = inst.dcplx_trans
            inst.dcplx_trans = db.DCplxTrans(1.0, 0.0, False, MOVE_SITES * SITE_UM, 0.0) * moved
            break
    write(layout, args.out, "moved_cell",
          f"{name} at {moved.disp} moved by {MOVE_SITES} sites ({MOVE_SITES * SITE_UM:.3f} um) east")

    # Add shapes at clear filler cells
    layout, top = read(args.gds, args.top)
    spots = clear_spots(layout, top, 3)
    landing, stray, long_landing = spots

    add(layout, top, V1, box(landing, CUT))
    add(layout, top, M1, box(landing, M1_LANDING))
    add(layout, top, M2, box(landing, M2_WIRE))
    write(layout, args.out, "landing", f"V1 cut with its M1 landing and an M2 wire at {point(landing)}")

    layout, top = read(args.gds, args.top)
    add(layout, top, M1, box(stray, M1_WIRE))
    write(layout, args.out, "stray_m1", f"M1 wire of 0.018 by 0.060 um with no cut at {point(stray)}")

    layout, top = read(args.gds, args.top)
    add(layout, top, V1, box(long_landing, CUT))
    add(layout, top, M1, box(long_landing, M1_LONG_LANDING))
    add(layout, top, M2, box(long_landing, M2_WIRE))
    write(layout, args.out, "long_landing",
          f"V1 cut with an M2 wire and an M1 landing 0.008 um past the cut's north edge at {point(long_landing)}")


if __name__ == "__main__":
    main()
