#!/usr/bin/env python3
# Hand-off view names

import argparse
import json
import os
import re
import sys

CORNERS = ("slow", "fast", "typical")


def main():
    parser = argparse.ArgumentParser(description="Hold every hand-off view of a design to the design's name.")
    parser.add_argument("name")
    parser.add_argument("folder")
    args = parser.parse_args()
    name = args.name
    folder = args.folder
    results = []

    def judge(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {text}")

    def read(file, limit=None):
        with open(os.path.join(folder, file), errors="replace") as stream:
            return stream.read() if limit is None else "".join(stream.readline() for _ in range(limit))

    # Check the set of files
    expected = [f"{name}.gds", f"{name}.v", f"{name}.lef", f"{name}.sdc", f"{name}.clocks.json", f"{name}.clocks.txt"]
    expected += [f"{name}.{corner}.spef" for corner in CORNERS] + [f"{name}_{corner}.lib" for corner in CORNERS]
    present = sorted(entry for entry in os.listdir(folder)
                     if os.path.isfile(os.path.join(folder, entry)) and entry != "handoff.hash")
    missing = [file for file in expected if file not in present]
    foreign = [file for file in present if file not in expected]
    judge(not missing and not foreign, f"files: {len(present)} views, missing {missing or 'none'}, "
          f"not of {name} {foreign[:4] or 'none'}")
    if missing:
        print(f"handoff names: {name}: {results.count(True)} passed, {results.count(False) + len(missing)} failed")
        sys.exit(1)

    # Read the GDS top cell
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(os.path.join(folder, f"{name}.gds"))
        tops = sorted(cell.name for cell in layout.top_cells())
        judge(tops == [name], f"gds: top cells {tops}")
    except ImportError as error:
        judge(False, f"gds: no GDS reader ({error}); run under the Python that has the klayout module")

    # Read the netlist's top module
    text = read(f"{name}.v")
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    instantiated = {cell for cell in re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?[\\\w.\[\]]+\s*\(", text, re.M)
                    if cell in modules}
    tops = sorted(set(modules) - instantiated)
    judge(tops == [name], f"netlist: top modules {tops} of {len(modules)} modules")

    # Read the abstract's macro
    text = read(f"{name}.lef")
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    foreign = re.findall(r"^\s*FOREIGN\s+(\S+)", text, re.M)
    ends = [end for end in re.findall(r"^\s*END\s+(\S+)\s*$", text, re.M) if end not in ("LIBRARY",)]
    judge(macros == [name] and foreign == [name] and name in ends,
          f"lef: MACRO {macros}, FOREIGN {foreign}, END {name} {'present' if name in ends else 'missing'}")

    # Read each timing view's library and cell
    for corner in CORNERS:
        text = read(f"{name}_{corner}.lib")
        libraries = re.findall(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
        judge(libraries == [f"{name}_{corner}"] and cells == [name],
              f"liberty {corner}: library {libraries}, cells {cells}")

    # Read each extraction's design name
    for corner in CORNERS:
        head = read(f"{name}.{corner}.spef", 40)
        designs = re.findall(r"^\*DESIGN\s+\"?([^\s\"]+)\"?", head, re.M)
        judge(designs == [name], f"spef {corner}: *DESIGN {designs}")

    # Read the constraints' design
    text = read(f"{name}.sdc")
    designs = re.findall(r"^\s*current_design\s+(\S+)", text, re.M)
    judge(designs and set(designs) == {name}, f"sdc: current_design {sorted(set(designs))}")

    # Read the clock reports
    try:
        design = json.loads(read(f"{name}.clocks.json")).get("design")
    except ValueError as error:
        design = f"unreadable ({error})"
    judge(design == name, f"clock report json: design {design}")
    designs = re.findall(r"^clock_report: design (\S+)$", read(f"{name}.clocks.txt"), re.M)
    judge(designs == [name], f"clock report text: design {designs}")

    failed = results.count(False)
    print(f"handoff names: {name}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
