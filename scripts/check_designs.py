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
    print(f"check_designs: {len(arguments.derived) * 2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
