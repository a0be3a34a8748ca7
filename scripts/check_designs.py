#!/usr/bin/env python3
# Design description check

import argparse
import json
import sys

# Keys in which a derived design may differ from the released one
OWN_KEYS = ("defines", "flow")


def main():
    parser = argparse.ArgumentParser(description="Check that each derived design description matches the released one.")
    parser.add_argument("--base", required=True, help="released design description")
    parser.add_argument("--derived", action="append", default=[], help="derived design description")
    parser.add_argument("--eco", action="append", default=[], metavar="BASE:ECO[:COPY]",
                        help="an ECO design's description and the one of its base design, and the folder of its patched copy")
    parser.add_argument("--grade", action="append", default=[], metavar="ECO:GRADE",
                        help="a speed grade's description and the one of the ECO design whose function it has")
    parser.add_argument("--eco-source", default="build/eco1/src/", help="folder of the patched copy")
    arguments = parser.parse_args()

    if not arguments.derived:
        print("check_designs: FAIL, no derived design description given")
        return 1
    with open(arguments.base) as stream:
        base = json.load(stream)
    failed = 0
    for path in arguments.derived:
        with open(path) as stream:
            derived = json.load(stream)

        # Compare every shared key
        differing = sorted(key for key in set(base) | set(derived)
                           if key not in OWN_KEYS and base.get(key) != derived.get(key))
        if differing:
            failed += 1
            print(f"FAIL  {path}: differs from {arguments.base} in {', '.join(differing)}")
        else:
            print(f"PASS  {path}: same as {arguments.base} but for {', '.join(OWN_KEYS)}")

        # Check the defines' form, which the sign-off passes to every tool
        defines = derived.get("defines")
        if not isinstance(defines, dict) or not defines:
            failed += 1
            print(f"FAIL  {path}: defines must be an object of names and values, not {defines!r}")
        else:
            print(f"PASS  {path}: defines {', '.join(f'{name}={value}' for name, value in defines.items())}")

    # Check that each ECO design reads its base design's files from the patched copy
    # A third field names the ECO's own patched copy.
    for pair in arguments.eco:
        base_path, eco_path, *source = pair.split(":")
        eco_source = source[0] if source else arguments.eco_source

        def from_copy(paths):
            return [path[len(eco_source):] if path.startswith(eco_source) else path for path in paths]

        with open(base_path) as stream:
            eco_base = json.load(stream)
        with open(eco_path) as stream:
            eco = json.load(stream)
        moved = [path for path in eco["files"] + eco["bench"]["files"]
                 if not path.startswith(eco_source) and path.startswith(("rtl/", "tb/"))]
        eco["files"] = from_copy(eco["files"])
        eco["bench"] = dict(eco["bench"], files=from_copy(eco["bench"]["files"]))

        # A base that reads ECO 1's copy itself is compared without that folder
        def from_base_copy(paths):
            return [path[len(arguments.eco_source):] if path.startswith(arguments.eco_source) else path for path in paths]

        eco_base["files"] = from_base_copy(eco_base["files"])
        eco_base["bench"] = dict(eco_base["bench"], files=from_base_copy(eco_base["bench"]["files"]))
        differing = sorted(key for key in set(eco_base) | set(eco) if eco_base.get(key) != eco.get(key))
        if differing or moved:
            failed += 1
            print(f"FAIL  {eco_path}: differs from {base_path} in {', '.join(differing) or 'nothing'} "
                  f"beyond the patched copy, and reads {len(moved)} files from outside it")
        else:
            print(f"PASS  {eco_path}: same as {base_path}, with the RTL and bench from {eco_source}")
    # Check that each speed grade is its ECO design at another core period
    # It may differ in its flow, its defines and the first clock's period and
    # target, and nothing else: files, bench, resets and the ring clock stay.
    for pair in arguments.grade:
        eco_path, grade_path = pair.split(":")
        with open(eco_path) as stream:
            eco = json.load(stream)
        with open(grade_path) as stream:
            grade = json.load(stream)
        problems = []
        clocks, eco_clocks = grade.get("clocks") or [], eco.get("clocks") or []
        if len(clocks) != len(eco_clocks) or not clocks:
            problems.append("its clocks")
        else:
            core, eco_core = dict(clocks[0]), dict(eco_clocks[0])
            if core.get("port") != eco_core.get("port") or clocks[1:] != eco_clocks[1:]:
                problems.append("clocks other than the core period")
            elif not (isinstance(core.get("period_ns"), (int, float)) and core["period_ns"] < eco_core["period_ns"]
                      and core.get("target_ns") == core["period_ns"]):
                problems.append(f"a core period of {core.get('period_ns')} ns and target of {core.get('target_ns')} ns, "
                                f"where one period below {eco_core['period_ns']} ns is expected")
        differing = sorted(key for key in set(eco) | set(grade)
                           if key not in OWN_KEYS + ("clocks",) and eco.get(key) != grade.get(key))
        if differing:
            problems.append(", ".join(differing))
        if problems:
            failed += 1
            print(f"FAIL  {grade_path}: differs from {eco_path} in {'; '.join(problems)}")
        else:
            print(f"PASS  {grade_path}: same as {eco_path} but for {', '.join(OWN_KEYS)} and a core period of "
                  f"{clocks[0]['period_ns']} ns")
    total = len(arguments.derived) * 2 + len(arguments.eco) + len(arguments.grade)
    print(f"check_designs: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
