#!/usr/bin/env python3
# Hand-off view paths

import argparse
import os
import re
import struct
import sys

# A slash after a name, a bracket or a wildcard divides a hierarchy or a unit
# (u_ring/clk, */CLK, 1ns/1ps), and one after ":/" belongs to an address.
ABSOLUTE = re.compile(r"(?<![\w.$*\\\])}-])(?<!:/)/[\w.+-]+/[^\s\"',;)\]}]*")
ASCII = 0x06
ENDLIB = 0x0400
SHOWN = 3


def gds_strings(path):
    """Yield the byte offset and text of every string record of a GDS stream."""
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"ends inside a record header at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise ValueError(f"record of length {length} at byte {at}")
        if kind & 0xff == ASCII:
            yield at, data[at + 4:at + length].rstrip(b"\0").decode("latin-1")
        at += length
        if kind == ENDLIB:
            return
    raise ValueError("no end of library record")


def text_lines(path):
    """Yield the number and text of every line of a text view."""
    with open(path, "rb") as stream:
        if b"\0" in stream.read(1 << 16):
            raise ValueError("neither text nor a GDS stream")
    with open(path, encoding="latin-1") as stream:
        yield from enumerate(stream, 1)


def is_gds(path):
    with open(path, "rb") as stream:
        return stream.read(4) == b"\x00\x06\x00\x02"


def main():
    parser = argparse.ArgumentParser(description="Fail on any absolute path in a design's hand-off views.")
    parser.add_argument("name")
    parser.add_argument("folder")
    args = parser.parse_args()
    views = sorted(entry for entry in os.listdir(args.folder)
                   if os.path.isfile(os.path.join(args.folder, entry)) and entry != "handoff.hash")
    passed = failed = 0

    # Read every view
    for view in views:
        path = os.path.join(args.folder, view)
        gds = is_gds(path)
        unit = "record at byte" if gds else "line"
        hits = []
        count = 0
        try:
            for place, text in gds_strings(path) if gds else text_lines(path):
                count += 1
                if "/" not in text:
                    continue
                for match in ABSOLUTE.finditer(text.replace("\\/", "/")):
                    hits.append(f"{unit} {place}: {match.group(0)}")
            detail = f"{count} {'strings' if gds else 'lines'}, " + \
                (f"{len(hits)} absolute path{'s' * (len(hits) > 1)}, {'; '.join(hits[:SHOWN])}" if hits else "no absolute path")
        except (OSError, ValueError) as error:
            hits.append(error)
            detail = f"unreadable ({error})"
        if hits:
            failed += 1
        else:
            passed += 1
        print(f"{'FAIL' if hits else 'PASS'}  {view}: {detail}")

    # Refuse an empty folder
    if not views:
        failed += 1
        print(f"FAIL  {args.folder} holds no view")
    print(f"handoff paths: {args.name}: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
