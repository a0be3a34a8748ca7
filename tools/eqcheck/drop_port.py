#!/usr/bin/env python3
"""Turn an output port of a netlist's top module into an inner wire."""

import re
import sys


def drop_port(text, top, port):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # Declare the port as a wire, unless the netlist declares that wire already
    declaration = re.compile(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"drop_port: no output declaration of {port}")
    wire = re.compile(rf"^\s*wire(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
    replacement = "" if wire.search(text) else r"\1wire\2 " + port + ";"
    return declaration.sub(replacement, text, count=1)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py TOP PORT IN.v OUT.v")
    top, port, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(drop_port(text, top, port))
    print(f"drop_port: {port} of {top} is an inner wire in {target}")


if __name__ == "__main__":
    main()
