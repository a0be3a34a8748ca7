#!/usr/bin/env python3
# Speed grade abstract against the released one

import argparse
import sys

# Statements of the macro that must be equal, SIZE aside
MACRO_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE")

# Shapes listed for one difference
SHOWN = 4


class LefError(Exception):
    pass


def figures(values):
    return " ".join(f"{value:g}" for value in values)


# Read the one macro of a LEF
# A statement that is not known fails the read, so that no shape can be
# skipped unseen if the abstract writer changes.
def read_lef(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    macro = None
    state = "top"
    pin = shapes = layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{number}"
        keyword = words[0]
        closed = words[-1] == ";"
        values = words[1:-1] if closed else words[1:]

        def numbers(items):
            try:
                return tuple(float(item) for item in items)
            except ValueError:
                raise LefError(f"{where}: number expected in {line.strip()!r}") from None

        if state == "top":
            if keyword in ("VERSION", "NAMESCASESENSITIVE", "BUSBITCHARS", "DIVIDERCHAR") and closed:
                continue
            if keyword == "UNITS" and len(words) == 1:
                state = "units"
                continue
            if keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise LefError(f"{where}: a second MACRO {words[1]}, one is expected")
                macro = {"name": words[1], "pins": {}, "obs": set()}
                state = "macro"
                continue
            if words == ["END", "LIBRARY"]:
                state = "end"
                continue

        elif state == "units":
            if keyword == "DATABASE" and closed:
                continue
            if words == ["END", "UNITS"]:
                state = "top"
                continue

        elif state == "macro":
            # Keep FOREIGN without its cell name, which follows the macro's
            if keyword == "FOREIGN" and closed and values:
                macro["FOREIGN"] = " ".join([figures(numbers(values[1:3]))] + values[3:])
                continue
            if keyword in MACRO_KEYS and closed and values:
                macro[keyword] = figures(numbers(values)) if keyword == "ORIGIN" else " ".join(values)
                continue
            if keyword == "SIZE" and closed and len(values) == 3 and values[1] == "BY":
                macro["SIZE"] = numbers(values[::2])
                continue
            if keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise LefError(f"{where}: a second PIN {words[1]}")
                pin = {"shapes": set()}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                state = "pin"
                continue
            if keyword == "OBS" and len(words) == 1:
                shapes, layer = macro["obs"], None
                state = "obs"
                continue
            if words == ["END", macro["name"]]:
                state = "top"
                continue

        elif state == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE") and closed and values:
                pin[keyword] = " ".join(values)
                continue
            if keyword == "PORT" and len(words) == 1:
                shapes, layer = pin["shapes"], None
                state = "port"
                continue
            if words == ["END", pin_name]:
                state = "macro"
                continue

        elif state in ("port", "obs"):
            if keyword == "LAYER" and closed and values:
                layer = values[0]
                continue
            if keyword in ("RECT", "POLYGON") and closed and layer:
                if values[:1] == ["MASK"]:
                    values = values[2:]
                corners = numbers(values)
                if keyword == "RECT" and len(corners) == 4:
                    x0, y0, x1, y1 = corners
                    corners = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif keyword == "RECT" or len(corners) < 6 or len(corners) % 2:
                    raise LefError(f"{where}: bad {keyword} {line.strip()!r}")
                shapes.add((layer, keyword, corners))
                continue
            if keyword == "VIA" and closed and len(values) >= 3:
                shapes.add((values[-1], "VIA", numbers(values[-3:-1])))
                continue
            if words == ["END"]:
                state = "pin" if state == "port" else "macro"
                continue

        raise LefError(f"{where}: statement not recognised in {state}: {line.strip()!r}")

    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if state not in ("top", "end"):
        raise LefError(f"{path}: ends inside {state}")
    return macro


def show(shape):
    layer, kind, corners = shape
    return f"{layer} {kind} {figures(corners)}"


# List how two sets of shapes differ
# One lost and one gained shape of the same layer and kind are shown as a move.
def shape_changes(released, grade):
    lost = sorted(released - grade)
    gained = sorted(grade - released)
    changes = []
    if len(lost) == 1 and len(gained) == 1 and lost[0][:2] == gained[0][:2]:
        changes.append(f"{show(lost[0])} moved to {figures(gained[0][2])}")
    else:
        changes += [f"{show(shape)} missing" for shape in lost[:SHOWN]]
        changes += [f"{show(shape)} added" for shape in gained[:SHOWN]]
        if len(lost) + len(gained) > len(changes):
            changes.append(f"{len(lost)} missing and {len(gained)} added in all")
    return changes


def main():
    parser = argparse.ArgumentParser(description="Fail on any difference in outline or pins between two LEF abstracts.")
    parser.add_argument("--released", required=True, help="LEF abstract of the released tile")
    parser.add_argument("--grade", required=True, help="LEF abstract of the speed grade")
    arguments = parser.parse_args()

    # Read both abstracts
    try:
        print(f"check_lef_pins: reading {arguments.released}")
        released = read_lef(arguments.released)
        print(f"check_lef_pins: reading {arguments.grade}")
        grade = read_lef(arguments.grade)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"check_lef_pins: ERROR {error}")
        return 2
    for label, macro in (("released", released), ("grade", grade)):
        print(f"check_lef_pins: {label} macro {macro['name']}, {len(macro['pins'])} pins, "
              f"{len(macro['obs'])} obstruction shapes")
    results = []

    def judge(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {text}")

    # Compare the macro statements
    # The speed grade's MACRO and FOREIGN carry its own name, so the names are not compared.
    differing = [f"{key} {released.get(key)} is {grade.get(key)}"
                 for key in MACRO_KEYS if released.get(key) != grade.get(key)]
    judge(not differing, "macro: " + ("; ".join(differing) if differing else
          ", ".join(f"{key} {released[key]}" for key in MACRO_KEYS if key in released) + " equal"))

    # Compare the outline and the obstructions over it
    def size(macro):
        return "SIZE {:g} BY {:g}".format(*macro["SIZE"]) if "SIZE" in macro else "no SIZE"

    changes = [] if released.get("SIZE") == grade.get("SIZE") else [f"{size(released)} is {size(grade)}"]
    changes += shape_changes(released["obs"], grade["obs"])
    layers = sorted({shape[0] for shape in released["obs"]})
    judge(not changes and "SIZE" in released, "outline: " + ("; ".join(changes) if changes else
          f"{size(released)}, {len(released['obs'])} obstruction shapes on {' '.join(layers)} equal"))

    # Compare the pin names
    missing = sorted(set(released["pins"]) - set(grade["pins"]))
    added = sorted(set(grade["pins"]) - set(released["pins"]))
    judge(not missing and not added, f"pin names: {len(released['pins'])} released, {len(grade['pins'])} in the grade, "
          f"missing {' '.join(missing[:SHOWN]) or 'none'}, added {' '.join(added[:SHOWN]) or 'none'}")

    # Compare each shared pin
    for name, pin in released["pins"].items():
        if name not in grade["pins"]:
            continue
        other = grade["pins"][name]
        changes = [f"{key} {pin.get(key)} is {other.get(key)}"
                   for key in ("DIRECTION", "USE", "SHAPE") if pin.get(key) != other.get(key)]
        changes += shape_changes(pin["shapes"], other["shapes"])
        if not pin["shapes"]:
            changes.append("no shapes in the released pin")
        count = len(pin["shapes"])
        shown = f"{pin.get('DIRECTION')} {pin.get('USE')}, {count} shape{'s' * (count != 1)} on " \
                f"{' '.join(sorted({shape[0] for shape in pin['shapes']}))} equal"
        judge(not changes, f"pin {name}: " + ("; ".join(changes) if changes else shown))

    print(f"check_lef_pins: {results.count(True)} passed, {results.count(False)} failed")
    return 1 if False in results else 0


if __name__ == "__main__":
    sys.exit(main())
