#!/usr/bin/env python3
# GDS cell rename

import argparse
import struct
import sys

STRNAME = 0x0606
SNAME = 0x1206


def main():
    parser = argparse.ArgumentParser(description="Rename one cell of a GDS stream, leaving every other record as it is.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    data = open(args.source, "rb").read()
    old = args.old.encode()
    new = args.new.encode()
    padded = new + b"\0" * (len(new) % 2)
    output = bytearray()
    defined = {}
    references = 0
    at = 0

    # Copy the records, renaming the cell and its references
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"rename_gds: {args.source} ends inside a record header at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            sys.exit(f"rename_gds: {args.source} has a record of length {length} at byte {at}")
        record = data[at:at + length]
        if kind in (STRNAME, SNAME):
            name = record[4:].rstrip(b"\0")
            if kind == STRNAME:
                defined[name] = defined.get(name, 0) + 1
            if name == old:
                record = struct.pack(">HH", 4 + len(padded), kind) + padded
                references += kind == SNAME
        output += record
        at += length
        if kind == 0x0400:
            break

    # Refuse a stream where the rename is not one to one
    if defined.get(old, 0) != 1:
        sys.exit(f"rename_gds: {args.source} defines {args.old} {defined.get(old, 0)} times, expected once")
    if new != old and new in defined:
        sys.exit(f"rename_gds: {args.source} already holds a cell {args.new}")

    # Copy a stream that keeps its name byte for byte
    if new == old:
        open(args.target, "wb").write(data)
        print(f"rename_gds: {args.old} keeps its name, so {args.source} is copied unchanged to {args.target}, "
              f"{len(defined)} cells")
    else:
        open(args.target, "wb").write(output)
        print(f"rename_gds: {args.old} renamed to {args.new} in {args.target}, "
              f"{references} references, {len(defined)} cells")


if __name__ == "__main__":
    main()
