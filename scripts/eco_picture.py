#!/usr/bin/env python3
"""Draws the region of the release 1.1 ECO from the 1.0 and the ECO's final DEF.

Standard cells are grey outlines, cells that the ECO added are filled red and the removed one is a
dashed outline. The wires of the nets whose wiring differs between the two DEFs are drawn twice:
the 1.0 wires in orange, the ECO's in blue. Every other wire is left out (it is the same in both).
"""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes():
    sizes = {}
    for path in sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components (master, x, y, orient) and each net's text, in um"""
    units = 1000.0
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                entry = words
            else:
                entry += words
            if entry and entry[-1] == ";":
                if section == "COMPONENTS":
                    i = entry.index("(")
                    components[entry[1]] = (entry[2], float(entry[i + 1]) / units,
                                            float(entry[i + 2]) / units, entry[i + 4])
                else:
                    nets[entry[1]] = entry
                entry = []
    return components, nets, units


def wire_segments(entry, units):
    """(layer, x0, y0, x1, y1) of each routed segment of a DEF net, in um"""
    segments = []
    layer = None
    last = None
    i = 0
    while i < len(entry):
        word = entry[i]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = entry[i + 1]
            last = None
            i += 2
            continue
        if word == "RECT":
            i += 7
            continue
        if word == "(" and layer:
            j = entry.index(")", i)
            x, y = entry[i + 1], entry[i + 2]
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            if last is not None and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            i = j + 1
            continue
        if word == "+" and i + 1 < len(entry) and entry[i + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        i += 1
    return segments


parser = argparse.ArgumentParser()
parser.add_argument("def_start", help="the 1.0 final DEF")
parser.add_argument("def_eco", help="the ECO's final DEF")
parser.add_argument("png_file")
parser.add_argument("--margin", type=float, default=4.0, help="um around the changed wires and cells")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

sizes = lef_sizes()
start_cells, start_nets, units = read_def(args.def_start)
eco_cells, eco_nets, _ = read_def(args.def_eco)

added = [name for name in eco_cells if name not in start_cells and not PHYSICAL_MASTER.match(eco_cells[name][0])]
removed = [name for name in start_cells if name not in eco_cells and not PHYSICAL_MASTER.match(start_cells[name][0])]
changed = sorted(name for name in eco_nets if start_nets.get(name) != eco_nets[name])
print("cells added:", " ".join(added))
print("cells removed:", " ".join(removed))
print("nets whose wiring differs:", len(changed), " ".join(changed))

old_wires = [s for name in changed if name in start_nets for s in wire_segments(start_nets[name], units)]
new_wires = [s for name in changed for s in wire_segments(eco_nets[name], units)]


def cell_box(component):
    master, x, y, orient = component
    width, height = sizes[master]
    return db.DBox(x, y, x + width, y + height)


region = db.DBox()
for _, x0, y0, x1, y1 in old_wires + new_wires:
    region += db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
for name in added:
    region += cell_box(eco_cells[name])
for name in removed:
    region += cell_box(start_cells[name])
region = region.enlarged(args.margin, args.margin)
print("region: (%.2f, %.2f) to (%.2f, %.2f) um" % (region.left, region.bottom, region.right, region.top))

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
layers = {
    "cells": layout.layer(1, 0),
    "added": layout.layer(2, 0),
    "removed": layout.layer(3, 0),
    "old": layout.layer(4, 0),
    "new": layout.layer(5, 0),
    "frame": layout.layer(6, 0),
}
for name, component in eco_cells.items():
    if component[0] in sizes and not PHYSICAL_MASTER.match(component[0]):
        box = cell_box(component)
        if box.overlaps(region):
            top.shapes(layers["added" if name in added else "cells"]).insert(box)
for name in removed:
    top.shapes(layers["removed"]).insert(cell_box(start_cells[name]))
for key, wires in (("old", old_wires), ("new", new_wires)):
    for _, x0, y0, x1, y1 in wires:
        top.shapes(layers[key]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0.05))
top.shapes(layers["frame"]).insert(region)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("cells", 0xb0b0b0, 0xf2f2f2, 0),
    ("removed", 0x000000, 0xffffff, 1),
    ("added", 0xc00000, 0xff6060, 0),
    ("old", 0xff9900, 0xff9900, 0),
    ("new", 0x1f5fbf, 0x1f5fbf, 0),
    ("frame", 0x000000, 0xffffff, 0),
]
for key, frame, fill, dashed in styles:
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@1" % (list(layers).index(key) + 1)
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 1 if key == "frame" or key == "removed" else 0
    props.line_style = 2 if dashed else 0
    props.width = 2 if key in ("added", "removed") else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(region)
height = int(args.width * region.height() / region.width())
view.save_image(args.png_file, args.width, height)
print("wrote", args.png_file)
