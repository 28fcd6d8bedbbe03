#!/usr/bin/env python3
"""Functional patch of a routed level from two synthesized netlists.

Every register, clock gate and macro input of the new netlist whose fan-in
cone differs from the released netlist's is an end of the patch. The gates of
its cone are taken from the new netlist, except where a net of the cone has
the same structure as a net of the released netlist whose driver the routed
database still holds: that net is reused. The result is a Tcl file that the
layout stage sources: the new cells with their connections, the ends to
reconnect and the new registers.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Pin directions and the kind of every cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "kind": "gate"})
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    cell["pins"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank)\s*\(", line):
                    cell["kind"] = "register"
                elif "clock_gating_integrated_cell" in line:
                    cell["kind"] = "register"
    return cells


class Netlist:
    """A flat structural netlist: instances with named pin connections."""

    def __init__(self, path, library):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.library = library
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
            direction, _, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        instance = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for match in instance.finditer(body):
            master, name, pins = match.groups()
            if master in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                connections[pin] = self.bits(net)
            self.cells[name] = (master, connections)
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name, None)
        for name, (master, connections) in self.cells.items():
            if master not in self.library:
                continue
            directions = self.library[master]["pins"]
            for pin, bits in connections.items():
                direction = directions.get(pin)
                if direction is None:
                    base = re.sub(r"\[\d+\]$", "", pin)
                    direction = directions.get(base)
                if direction is None:
                    sys.exit(f"eco_patch: no direction for {master}/{pin}")
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    point = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                    if direction == "output":
                        self.drivers[net] = ("cell",) + point
                    else:
                        self.loads[net].append(point)

    @staticmethod
    def bits(text):
        text = text.strip()
        if text.startswith("{"):
            return [None if not part.strip() else part.strip().lstrip("\\")
                    for part in text[1:-1].split(",")]
        if not text:
            return [None]
        return [text.lstrip("\\")]

    def kind(self, name):
        master = self.cells[name][0]
        if master not in self.library:
            sys.exit(f"eco_patch: no Liberty for {master}")
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
            return "macro"
        return self.library[master]["kind"]

    def inputs(self, name):
        master, connections = self.cells[name]
        directions = self.library[master]["pins"]
        points = []
        for pin, bits in sorted(connections.items()):
            if directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin))) != "input":
                continue
            for index, net in enumerate(bits):
                if net is not None:
                    points.append((pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]", net))
        return points


def signatures(netlist):
    """A structural hash of every net, rooted at ports, registers and macros."""
    memo = {}

    def signature(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                memo[current] = "undriven:" + current
                stack.pop()
                continue
            if driver[0] == "port":
                memo[current] = "port:" + driver[1]
                stack.pop()
                continue
            _, name, pin = driver
            if netlist.kind(name) != "gate":
                memo[current] = f"source:{register_key(name)}/{pin}"
                stack.pop()
                continue
            pending = [inner for _, inner in netlist.inputs(name) if inner not in memo]
            if pending:
                stack.extend(pending)
                continue
            parts = [netlist.cells[name][0], pin] + [f"{p}={memo[inner]}" for p, inner in netlist.inputs(name)]
            memo[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return memo[net]

    return signature


def ends(netlist):
    """Every input of a register, clock gate or macro, and every output port."""
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if netlist.kind(name) == "gate":
            continue
        for pin, net in netlist.inputs(name):
            points[(register_key(name), pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            points[("port", name)] = name
    return points


def function(master):
    """A cell's name without its drive strength and threshold voltage."""
    return re.sub(r"x[0-9p]+[A-Za-z]*$", "", master.split("_ASAP7")[0])


def register_key(name):
    """A register's name without the kind that synthesis appends, which can change."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the released routed database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="patterns (regular expressions) of the registers that the RTL change alters")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    released = Netlist(args.released, library)
    patched = Netlist(args.patched, library)
    layout = Netlist(args.layout, library)
    old_signature = signatures(released)
    new_signature = signatures(patched)

    old_ends = ends(released)
    new_ends = ends(patched)
    removed = sorted(set(old_ends) - set(new_ends))
    if removed:
        sys.exit(f"eco_patch: ends of the released netlist that the patch removes: {removed[:10]}")
    differing = sorted(point for point, net in new_ends.items()
                       if point not in old_ends or new_signature(net) != old_signature(old_ends[point]))
    # Structure differs wherever synthesis chose other gates, so only the
    # registers that the RTL change names are patched, and the equivalence
    # check of the patched layout shows that the rest kept their function.
    scope = re.compile("|".join(f"(?:{pattern})" for pattern in args.scope))
    changed = [point for point in differing if scope.match(point[0])]
    outside = [point for point in differing if point not in changed]
    for name, pin in outside:
        if name not in old_ends and (name, pin) not in old_ends:
            sys.exit(f"eco_patch: new end {name}/{pin} outside the patch's scope")

    # released nets by structure, where the routed database still holds their driver
    reusable = {}
    for net, driver in released.drivers.items():
        if driver[0] == "port":
            continue
        _, name, pin = driver
        if released.kind(name) != "gate" or name not in layout.cells:
            continue
        if function(layout.cells[name][0]) != function(released.cells[name][0]):
            continue
        if library[released.cells[name][0]]["pins"] and not released.inputs(name):
            continue
        reusable.setdefault(old_signature(net), (name, pin))

    layout_names = {register_key(name): name for name in layout.cells}
    patched_names = {register_key(name): name for name in patched.cells}
    new_registers = [patched_names[name] for name, pin in changed if name not in layout_names]
    new_registers = sorted(set(new_registers))
    for name in new_registers:
        if patched.kind(name) != "register":
            sys.exit(f"eco_patch: new cell {name} is not a register")

    # the cone of every end, down to sources and reusable nets
    copied = {}
    net_names = {}
    order = []

    def connection(net):
        """How the database reaches a net of the patched netlist."""
        driver = patched.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: undriven net {net} in a cone")
        if driver[0] == "port":
            return ["port", driver[1]]
        _, name, pin = driver
        if patched.kind(name) != "gate":
            if name in new_registers:
                return ["new", net_names.setdefault(net, f"{args.prefix}_net_{len(net_names)}")]
            return ["pin", layout_names[register_key(name)], pin]
        signature = new_signature(net)
        if signature in reusable:
            old_name, old_pin = reusable[signature]
            return ["pin", old_name, old_pin]
        if name not in copied:
            copied[name] = f"{args.prefix}_cell_{len(copied)}"
            for _, inner in patched.inputs(name):
                connection(inner)
            order.append(name)
        return ["new", net_names.setdefault(net, f"{args.prefix}_net_{len(net_names)}")]

    end_connections = []
    for name, pin in changed:
        source = connection(new_ends[(name, pin)])
        target = layout_names.get(name, patched_names.get(name))
        end_connections.append((target, pin, source))

    # register outputs that copied cells read are named by their database pins already
    lines = ["# Generated by scripts/eco_patch.py; do not edit.",
             f"# released {args.released}, patched {args.patched}, layout {args.layout}"]
    lines.append("set eco_cells {")
    for name in order:
        master, connections = patched.cells[name]
        pins = []
        for pin, bits in sorted(connections.items()):
            net = bits[0]
            if net is None:
                continue
            direction = library[master]["pins"][pin]
            if direction == "output":
                if net in net_names:
                    pins.append(f"{pin} {{new {net_names[net]}}}")
            else:
                pins.append(f"{pin} {{{' '.join(connection(net))}}}")
        lines.append(f"  {{{copied[name]} {master} {tcl_word(name)} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in new_registers:
        master, connections = patched.cells[name]
        pins = []
        for pin, bits in sorted(connections.items()):
            net = bits[0]
            direction = library[master]["pins"][pin]
            if direction == "output" and net in net_names:
                pins.append(f"{pin} {{new {net_names[net]}}}")
        clock = connections["CLK"][0]
        sibling = sorted(layout_names[register_key(load)] for load, load_pin in patched.loads[clock]
                         if load_pin == "CLK" and register_key(load) in layout_names)
        if not sibling:
            sys.exit(f"eco_patch: new register {name} shares its clock with no released register")
        lines.append(f"  {{{tcl_word(name)} {master} {tcl_word(sibling[0])} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_ends {")
    for name, pin, source in end_connections:
        lines.append(f"  {{{tcl_word(name)} {pin} {{{' '.join(source)}}}}}")
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in order:
        masters[patched.cells[name][0]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"ends changed: {len(changed)}\n")
        handle.write(f"ends outside the scope whose structure differs, left as released: {len(outside)}\n")
        for name, pin in outside:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"new registers: {len(new_registers)}\n")
        handle.write(f"cells copied from the patched netlist: {len(order)}\n")
        handle.write(f"released nets reused: {sum(1 for _, _, s in end_connections if s[0] == 'pin')} ends, "
                     f"{len(reusable)} candidates\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master} {count}\n")
        handle.write("ends:\n")
        for name, pin, source in end_connections:
            handle.write(f"  {name}/{pin} <- {' '.join(source)}\n")
    print(f"ends changed {len(changed)}, new registers {len(new_registers)}, cells copied {len(order)}")


if __name__ == "__main__":
    main()
