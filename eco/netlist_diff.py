#!/usr/bin/env python3
"""Modules that differ between two hierarchical gate netlists of one design, as a Tcl file for
the functional ECO (eco/functional_eco.tcl). Written for Yosys's write_verilog output."""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\(", re.M)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
CELL = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[[^\]]*\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)


def modules(path):
    text = open(path).read()
    found = {}
    for match in MODULE.finditer(text):
        end = text.index("endmodule", match.end())
        name = match.group(1).lstrip("\\")
        found[name] = ATTRIBUTE.sub("", text[match.end():end])
    return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


def cells(body):
    found = []
    for match in CELL.finditer(body):
        kind, name, pins = match.group(1), match.group(2), match.group(3)
        if kind in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin in PIN.finditer(pins + ","):
            connections[pin.group(1)] = plain(pin.group(2).strip())
        found.append((plain(kind), plain(name), connections))
    return found


def ports(body):
    found = {}
    for match in DECLARATION.finditer(body):
        if match.group(1) != "wire":
            if match.group(2):
                sys.exit(f"netlist_diff: bus port {match.group(3)} is not handled")
            found[plain(match.group(3))] = match.group(1)
    return found


def normal(body):
    return "\n".join(line.strip() for line in body.splitlines() if line.strip())


def leaf_pins(netlists, module, net, path, library, depth=0):
    """Leaf cell pins on a net of a module, found through its submodules' ports."""
    found = []
    if depth > 4:
        return found
    for kind, cell, connections in cells(netlists[module]):
        for pin, connected in sorted(connections.items()):
            if connected != net:
                continue
            if kind in library:
                found.extend(leaf_pins(netlists, kind, pin, f"{path}/{cell}", library, depth + 1))
            else:
                found.append((f"{path}/{cell}", pin))
    return found


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="walnut_llr")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = modules(args.old)
    new = modules(args.new)
    if set(old) != set(new):
        sys.exit(f"netlist_diff: module lists differ: {sorted(set(old) ^ set(new))}")

    changed = sorted(name for name in new if normal(old[name]) != normal(new[name]))
    if not changed:
        sys.exit("netlist_diff: the netlists are equal")

    lines = [f"# Written by eco/netlist_diff.py from {args.old} and {args.new}"]
    for name in changed:
        if name == args.top or f"${args.top}." not in name:
            sys.exit(f"netlist_diff: {name} is not a uniquified submodule; only those are handled")
        path = name.split(f"${args.top}.", 1)[1].replace(".", "/")
        library = set(old) | set(new)
        old_cells = cells(old[name])
        new_cells = cells(new[name])
        if [c for c in old_cells if c[0] in library] != [c for c in new_cells if c[0] in library]:
            sys.exit(f"netlist_diff: {name} changes its submodules, which is not handled")
        if ports(old[name]) != ports(new[name]):
            sys.exit(f"netlist_diff: {name} changes its ports, which is not handled")
        lines.append(f"# {name}: {len(old_cells)} cells before, {len(new_cells)} after")
        lines.append(f"lappend eco_modules {{{path}}}")
        for key, group in (("old", old_cells), ("new", new_cells)):
            entries = []
            for kind, cell, connections in group:
                if kind in library:
                    continue
                pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
                entries.append(f"{kind} {{{cell}}} {{{pins}}}")
            lines.append(f"set eco_{key}({path}) {tcl_list(entries)}")
        # Pins of the old netlist on each net of the new module, down into submodules, where
        # the database net can be read
        nets = sorted({net for _, _, connections in new_cells for net in connections.values()})
        for net in nets:
            anchors = leaf_pins(old, name, net, path, library)
            lines.append(f"set eco_anchors({path},{net}) {tcl_list(f'{{{cell}}} {pin}' for cell, pin in anchors)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"netlist_diff: {len(changed)} changed module(s): {' '.join(changed)}")


if __name__ == "__main__":
    main()
