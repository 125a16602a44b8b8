#!/usr/bin/env python3
"""Functional ECO patch from two flat netlists.

Copies the fan-in cones of the named register pins from the new netlist and lists the
gates of the old cones that nothing else reads, then writes both as Tcl lists for the
layout's ECO stage. Register and port names must match between the netlists.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF*", "SDF*", "ICG*", "DHL*", "DLL*", "fake*")


def read_directions(paths):
    directions = defaultdict(dict)
    cell = None
    pin = None
    for path in paths:
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = set()
    outputs = set()
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = unescape(name)
            bits = [name]
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            ports.update(bits)
            if kind == "output":
                outputs.update(bits)
    instances = {}
    body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
    statement = re.compile(r"([A-Za-z_]\w*)\s+" + IDENTIFIER + r"\s*\((.*?)\)\s*;", re.S)
    for master, name, pins in statement.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net:
                connections[pin] = unescape(net)
        instances[unescape(name)] = (master, connections)
    if re.search(r"^\s*assign\b", body, flags=re.M):
        sys.exit(f"eco_cone: {path} has assign statements, which this script does not read")
    return ports, outputs, instances


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.outputs, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            if master not in directions and not connections:
                continue
            if master not in directions:
                sys.exit(f"eco_cone: no Liberty for {master} ({name}) in {path}")
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_cone: {master} has no pin {pin} ({name})")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        master = self.instances[name][0]
        return any(fnmatch.fnmatch(master, pattern) for pattern in SEQUENTIAL)

    def cone(self, roots):
        """Combinational cells behind the root pins, and the leaves where the search stopped."""
        cells = []
        seen = set()
        leaves = set()
        stack = [self.instances[name][1][pin] for name, pin in roots]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in self.driver:
                name, pin = self.driver[net]
                if self.sequential(name):
                    leaves.add(net)
                elif name not in seen:
                    seen.add(name)
                    cells.append(name)
                    master, connections = self.instances[name]
                    for input_pin, input_net in connections.items():
                        if input_net != net:
                            stack.append(input_net)
            elif net in self.ports:
                leaves.add(net)
            else:
                sys.exit(f"eco_cone: net {net} has no driver")
        return cells, leaves


def find_roots(netlist, patterns):
    roots = []
    for pattern in patterns:
        instance, pin = pattern.rsplit(":", 1)
        matched = [name for name in netlist.instances if fnmatch.fnmatchcase(name, instance)]
        if not matched:
            sys.exit(f"eco_cone: {pattern} matches no instance")
        for name in sorted(matched):
            if pin not in netlist.instances[name][1]:
                sys.exit(f"eco_cone: {name} has no connected pin {pin}")
            roots.append((name, pin))
    return roots


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--root", nargs="+", required=True, help="INSTANCE:PIN patterns of the changed registers")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.liberty)
    new = Netlist(arguments.new, directions)
    old = Netlist(arguments.old, directions)
    new_roots = find_roots(new, arguments.root)
    old_roots = find_roots(old, arguments.root)
    if [name for name, _ in new_roots] != [name for name, _ in old_roots]:
        sys.exit("eco_cone: the root patterns match other registers in the two netlists")

    # new cone
    new_cells, new_leaves = new.cone(new_roots)
    net_names = {}

    def net_reference(net):
        if net in new_leaves:
            if net in new.ports:
                return f"port {tcl(net)}"
            name, pin = new.driver[net]
            if name not in old.instances:
                sys.exit(f"eco_cone: register {name} of the new netlist is not in the old one")
            return f"iterm {tcl(name)} {pin}"
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}net_{len(net_names)}"
        return f"new {net_names[net]}"

    cell_names = {}
    for name in new_cells:
        if name.startswith("_") or name not in old.instances and "." not in name:
            cell_names[name] = arguments.prefix + name.strip("_")
        else:
            cell_names[name] = name
        if cell_names[name] in old.instances:
            sys.exit(f"eco_cone: new cell name {cell_names[name]} is taken in the old netlist")

    # old gates that only the roots read
    old_cells, _ = old.cone(old_roots)
    root_pins = set(old_roots)
    dead = set()
    changed = True
    while changed:
        changed = False
        for name in old_cells:
            if name in dead:
                continue
            master, connections = old.instances[name]
            outputs = [net for pin, net in connections.items() if directions[master][pin] == "output"]
            if any(net in old.outputs for net in outputs):
                continue
            if all((load in root_pins or load[0] in dead) for net in outputs for load in old.loads[net]):
                dead.add(name)
                changed = True

    with open(arguments.out, "w") as out:
        out.write("# generated by scripts/eco_cone.py, do not edit\n")
        out.write(f"# new netlist {arguments.new}, old netlist {arguments.old}\n")
        out.write("set eco_old_gates {\n")
        for name in sorted(dead):
            out.write(f"  {tcl(name)}\n")
        out.write("}\n")
        out.write("set eco_added {\n")
        for name in new_cells:
            out.write(f"  {{{tcl(cell_names[name])} {new.instances[name][0]}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n")
        for name in new_cells:
            for pin, net in sorted(new.instances[name][1].items()):
                out.write(f"  {{{tcl(cell_names[name])} {pin} {net_reference(net)}}}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for (name, pin), (_, new_pin) in zip(old_roots, new_roots):
            out.write(f"  {{{tcl(name)} {pin} {net_reference(new.instances[name][1][pin])}}}\n")
        out.write("}\n")
    print(f"eco_cone: {len(new_roots)} root pins, {len(new_cells)} cells added, {len(dead)} of "
          f"{len(old_cells)} old cone cells unused, {len(net_names)} new nets")


if __name__ == "__main__":
    main()
