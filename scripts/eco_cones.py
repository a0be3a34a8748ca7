#!/usr/bin/env python3
# Functional ECO cones

import argparse
import hashlib
import re
import sys

# Cell pins that drive a net
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}

# Cells whose outputs bound a cone: registers, clock gates and macros
BOUNDARY_CELLS = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")

INSTANCE = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*?)\),?$")
PORT = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        with open(path) as stream:
            lines = stream.read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            index += 1
            port = PORT.match(line)
            if port:
                direction, high, low, name = port.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
                continue
            instance = INSTANCE.match(line)
            if not instance or instance.group(1) in ("module", "input", "output", "wire"):
                continue
            master, name = instance.group(1), net_name(instance.group(2))
            text = ""
            while not lines[index].strip().startswith(");"):
                text += lines[index].strip()
                index += 1
            index += 1
            self.cells[name] = (master, self.parse_pins(text, name))
        for name, (master, pins) in self.cells.items():
            outputs = [pin for pin in pins if pin.split("[")[0] in OUTPUT_PINS]
            if not outputs:
                raise SystemExit(f"eco_cones: {name} ({master}) has no known output pin")
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
        print(f"eco_cones: {path}: {len(self.cells)} cells, {len(self.ports)} port bits")

    @staticmethod
    def parse_pins(text, name):
        pins = {}
        for match in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", text):
            pin, value = match.groups()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value[1:-1].split(",")]
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
            elif value:
                pins[pin] = net_name(value)
        return pins

    def is_boundary(self, name):
        return bool(BOUNDARY_CELLS.match(self.cells[name][0]))

    def endpoints(self):
        # Every input pin of a register, clock gate or macro, and every output port
        for name, (master, pins) in self.cells.items():
            if self.is_boundary(name):
                for pin, net in pins.items():
                    if pin.split("[")[0] not in OUTPUT_PINS:
                        yield (name, pin), net
        for port, direction in self.ports.items():
            if direction == "output":
                yield ("port", port), port

    def signature(self, net, memo):
        # Hash a net's cone down to registers, macros and ports
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                memo[current] = f"undriven:{current}"
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "port" or self.is_boundary(name):
                memo[current] = f"{kind}:{name}:{pin}"
                stack.pop()
                continue
            master, pins = self.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if p.split("[")[0] not in OUTPUT_PINS)
            missing = [n for p, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            text = master + ":" + pin + "(" + ",".join(f"{p}={memo[n]}" for p, n in inputs) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    def cone(self, net):
        # Gather the combinational cells behind a net
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            source = self.driver.get(current)
            if source is None or source[0] == "port" or self.is_boundary(source[1]) or source[1] in seen:
                continue
            seen.add(source[1])
            cells.append(source[1])
            for pin, input_net in self.cells[source[1]][1].items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    stack.append(input_net)
        return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Find the register cones that differ between two synthesized netlists "
                                     "and write the new cones as an ECO patch.")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="file of the registers that the ECO changes")
    parser.add_argument("--out", required=True, help="patch for the ECO script (Tcl)")
    parser.add_argument("--report", required=True, help="summary of the changed cones")
    arguments = parser.parse_args()

    frozen = Netlist(arguments.frozen)
    changed = Netlist(arguments.changed)

    # Compare the registers and ports of both netlists
    if set(frozen.ports) != set(changed.ports):
        raise SystemExit("eco_cones: the ports differ; an ECO keeps every port")
    frozen_boundary = {name: cell[0] for name, cell in frozen.cells.items() if frozen.is_boundary(name)}
    changed_boundary = {name: cell[0] for name, cell in changed.cells.items() if changed.is_boundary(name)}
    if set(frozen_boundary) != set(changed_boundary):
        added = sorted(set(changed_boundary) - set(frozen_boundary))
        removed = sorted(set(frozen_boundary) - set(changed_boundary))
        raise SystemExit(f"eco_cones: registers or macros differ, added {added[:5]}, removed {removed[:5]}")

    # Find the registers that the ECO changes
    # Each is named as in the RTL, and synthesis appends a suffix to the
    # register's name. Resynthesis maps unchanged logic differently too, so
    # the cones are taken from the list rather than from a structural
    # comparison, and the equivalence check proves the result.
    frozen_memo = {}
    changed_memo = {}
    differing = []
    with open(arguments.registers) as stream:
        registers = [line.split("#")[0].strip() for line in stream]
    for register in filter(None, registers):
        matches = [name for name in changed_boundary
                   if name == register or name.startswith(register + "$")]
        if len(matches) != 1:
            raise SystemExit(f"eco_cones: register {register} matches {len(matches)} cells of the patched netlist")
        name = matches[0]
        frozen_net = frozen.cells[name][1].get("D")
        changed_net = changed.cells[name][1].get("D")
        if frozen_net is None or changed_net is None:
            raise SystemExit(f"eco_cones: register {name} has no D pin")
        if frozen.signature(frozen_net, frozen_memo) == changed.signature(changed_net, changed_memo):
            raise SystemExit(f"eco_cones: register {name} has the same cone in both netlists")
        differing.append((name, "D"))
    changed_ends = {end: changed.cells[end[0]][1][end[1]] for end in differing}
    frozen_ends = {end: frozen.cells[end[0]][1][end[1]] for end in differing}
    print(f"eco_cones: {len(differing)} registers to patch")

    # Find frozen nets that the new cones can reuse
    # A net of the new cone whose cone hashes equal to a frozen net's is taken
    # from the layout, if the layout still has that net on that driver.
    frozen_by_signature = {}
    for net in frozen.driver:
        signature = frozen.signature(net, frozen_memo)
        source = frozen.driver[net]
        if source[0] == "cell" and not frozen.is_boundary(source[1]):
            frozen_by_signature.setdefault(signature, (net, source[1], source[2]))

    # Write the new cones
    new_cells = []
    reused = {}
    for end in differing:
        stack = [changed_ends[end]]
        while stack:
            net = stack.pop()
            source = changed.driver.get(net)
            if source is None:
                raise SystemExit(f"eco_cones: net {net} has no driver")
            if source[0] == "port" or changed.is_boundary(source[1]):
                continue
            signature = changed.signature(net, changed_memo)
            if net in frozen.driver and frozen.signature(net, frozen_memo) == signature:
                reused[net] = (net,) + frozen.driver[net][1:]
                continue
            if signature in frozen_by_signature:
                reused[net] = frozen_by_signature[signature]
                continue
            if source[1] in new_cells:
                continue
            new_cells.append(source[1])
            for pin, input_net in changed.cells[source[1]][1].items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    stack.append(input_net)

    # Describe where each net of the patch comes from
    def reference(net):
        source = changed.driver[net]
        if source[0] == "port":
            return f"port {tcl_word(net)}"
        if changed.is_boundary(source[1]):
            return f"pin {tcl_word(source[1])} {source[2]}"
        if net in reused:
            frozen_net, frozen_driver, frozen_pin = reused[net]
            return f"net {tcl_word(frozen_net)} {tcl_word(frozen_driver)} {frozen_pin}"
        return f"new {tcl_word(net)}"

    with open(arguments.out, "w") as patch:
        patch.write("# ECO patch, generated by scripts/eco_cones.py from the frozen and the patched synthesis\n")
        for end in differing:
            owner, pin = end
            if owner == "port":
                patch.write(f"eco_port {tcl_word(pin)} {{{reference(changed_ends[end])}}}\n")
            else:
                patch.write(f"eco_endpoint {tcl_word(owner)} {pin} {{{reference(changed_ends[end])}}}\n")
        for name in reversed(new_cells):
            master, pins = changed.cells[name]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            patch.write(f"eco_cell {tcl_word(name)} {master} {{{connections}}}\n")

    # Summarize the change
    with open(arguments.report, "w") as report:
        for end in differing:
            owner, pin = end
            frozen_cone = frozen.cone(frozen_ends[end])
            changed_cone = changed.cone(changed_ends[end])
            line = (f"endpoint {owner} {pin}: {len(frozen_cone)} cells in the frozen synthesis, "
                    f"{len(changed_cone)} in the patched one")
            print(f"eco_cones: {line}")
            report.write(line + "\n")
        line = f"new cells {len(new_cells)}, reused nets {len(reused)}"
        print(f"eco_cones: {line}")
        report.write(line + "\n")
        for name in reversed(new_cells):
            report.write(f"  new {name} {changed.cells[name][0]}\n")
        for net, (frozen_net, driver, pin) in sorted(reused.items()):
            report.write(f"  reuse {net} as {frozen_net} from {driver}/{pin}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
