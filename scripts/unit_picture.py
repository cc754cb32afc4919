#!/usr/bin/env python3
"""Draws the standard cells of a placed or routed walnut_llr DEF coloured by unit, over its macros."""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# units by instance prefix, first match wins
UNITS = [
    ("ingress", "sample ingress", 0x4e79a7, ("u_smp_ingress",)),
    ("loader", "weight loader", 0x76b7b2, ("u_wgt_loader", "u_wmem")),
    ("lane0", "lane 0", 0xe15759, ("g_lane[0]",)),
    ("lane1", "lane 1", 0xf28e2b, ("g_lane[1]",)),
    ("lane2", "lane 2", 0xd37295, ("g_lane[2]",)),
    ("lane3", "lane 3", 0xfabfd2, ("g_lane[3]",)),
    ("sequencer", "combiner sequencer", 0xedc948, ("u_combiner_seq",)),
    ("sinr", "SINR unit", 0x59a14f, ("u_sinr",)),
    ("llr", "LLR generator", 0xb07aa1, ("u_llr_gen",)),
    ("fifo", "LLR FIFO and egress", 0xff9da7, ("u_llr_buffer", "u_llr_egress")),
    ("control", "control, MBIST, TAP", 0x9c755f, ("u_ctl", "u_mbist", "u_jtag_tap")),
]
CLOCK = ("clock", "clock tree", 0xbab0ac, ())
LEGEND = UNITS + [CLOCK]
MACRO_ROLES = [("u_wmem", "weights"), ("u_llr_buffer", "LLR FIFO"), ("u_sinr_table", "SINR table")]

CLOCK_CELL = re.compile(r"^(clkbuf|clkload|delaybuf)")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_MASTER = re.compile(r"^(fakeram|fakeregfile)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_USE = re.compile(r"\+\s+USE\s+(\w+)")


class Component:
    def __init__(self, master, x, y, orient):
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self):
        self.die = None
        self.components = {}
        self.blockages = []
        self.signal_nets = []
        self.clock_nets = []

    def box(self, name, sizes):
        """Placed outline of an instance in um"""
        component = self.components[name]
        width, height = sizes[component.master]
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(component.x, component.y, component.x + width, component.y + height)

    def macros(self):
        return sorted(name for name, component in self.components.items()
                      if MACRO_MASTER.match(component.master))


def plain(name):
    return name.replace("\\", "")


def lef_sizes():
    sizes = {}
    for path in sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        sys.exit(f"no cell sizes found in {PLATFORM}/lef")
    return sizes


def statements(lines):
    """DEF statements of one section, routing lines of nets left out"""
    parts = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if not stripped.startswith("NEW"):
            parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path, nets=True):
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    design = Design()
    scale = 1000.0
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            if keyword == "UNITS":
                scale = float(words[3])
            elif keyword == "DIEAREA":
                numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                design.die = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

            elif keyword == "COMPONENTS":
                for statement in statements(lines):
                    words = statement.split()
                    for status in ("PLACED", "FIXED"):
                        if status in words:
                            at = words.index(status)
                            design.components[words[1]] = Component(
                                words[2], float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5])

            elif keyword == "BLOCKAGES":
                for statement in statements(lines):
                    words = statement.split()
                    if words[1] != "PLACEMENT" or "PARTIAL" in words or "SOFT" in words:
                        continue
                    numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                    for corner in range(0, len(numbers) - 3, 4):
                        design.blockages.append(db.DBox(*numbers[corner:corner + 4]))

            elif keyword == "NETS" and nets:
                for statement in statements(lines):
                    head = statement.split(" + ")[0]
                    members = [instance for instance, _ in CONNECTION.findall(head) if instance not in ("PIN", "*")]
                    use = NET_USE.search(statement)
                    if use and use.group(1) == "CLOCK":
                        design.clock_nets.append(members)
                    else:
                        design.signal_nets.append(members)

    if design.die is None or not design.components:
        sys.exit(f"no die area or no placed components in {path}")
    return design


def unit_by_name(name):
    name = plain(name)
    for key, _, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return key
    if CLOCK_CELL.match(name):
        return CLOCK[0]
    return None


def assign_units(design):
    """Unit of every standard cell, fill and taps left out"""
    units = {}
    pending = set()
    for name, component in design.components.items():
        if PHYSICAL_MASTER.match(component.master) or MACRO_MASTER.match(component.master):
            continue
        unit = unit_by_name(name)
        if unit:
            units[name] = unit
        else:
            pending.add(name)

    # Buffers from repair and the few top-level cells carry no unit in their names, so each
    # takes the unit that most of its signal neighbours have, repeated along buffer chains.
    neighbours = collections.defaultdict(list)
    for members in design.signal_nets:
        for member in members:
            if member in pending:
                neighbours[member].extend(other for other in members if other != member)
    on_clock = {member for members in design.clock_nets for member in members}
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter(units[other] for other in neighbours.get(name, ())
                                        if units.get(other, CLOCK[0]) != CLOCK[0])
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        pending -= found.keys()

    # leftovers
    for name in pending:
        units[name] = CLOCK[0] if name in on_clock and not neighbours.get(name) else "control"
    return units


def macro_label(name):
    name = plain(name)
    role = next((role for prefix, role in MACRO_ROLES if name.startswith(prefix)), "macro")
    numbers = re.findall(r"\[(\d+)\]", name)
    if role == "weights" and len(numbers) == 2:
        return f"layer {numbers[0]} weights, slot {numbers[1]}"
    if role == "LLR FIFO":
        half = re.search(r"u_sram_(\w+)", name)
        return f"LLR FIFO {half.group(1)}" if half else role
    if numbers:
        return f"{role} {numbers[0]}"
    return role


class Picture:
    """A scratch layout whose layers are drawn in the order they are made, later ones on top"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, name, color, pattern=0, frame=None, width=1):
        """Shapes of a new layer. Texts take the frame colour, and a layer of width 0 draws them
        without the dot that marks their origin."""
        number = len(self.styles) + 1
        index = self.layout.layer(db.LayerInfo(number, 0, name))
        self.styles.append((f"{name} {number}/0@1", color, frame if frame is not None else color, pattern, width))
        return self.top.shapes(index)

    def save(self, path, width, box):
        view = lay.LayoutView()

        # font 2 is the plain sans font that scales and turns with the text
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                           ("text-font", "2"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, True)
        for source, fill, frame, pattern, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = source
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)


def text(shapes, string, x, y, size, vertical=False, center=False):
    label = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
    label.size = size
    if center:
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


def draw_macros(picture, design, sizes, fill=0xf4f4f4, pattern=0, labels=True):
    bodies = picture.layer("macro", fill, pattern=pattern, frame=0x303030, width=2)
    names = picture.layer("macro label", 0x303030, width=0)
    for name in design.macros():
        box = design.box(name, sizes)
        bodies.insert(box)
        if labels:
            text(names, macro_label(name), box.center().x, box.center().y, min(4.0, 0.3 * box.width()),
                 vertical=box.height() > box.width(), center=True)


def draw_keepout(picture, design):
    hatch = picture.layer("keep-out", 0xc03030, pattern=5, width=2)
    names = picture.layer("keep-out label", 0xc03030, width=0)
    for box in design.blockages:
        hatch.insert(box)
        if box.right >= design.die.right and box.top >= design.die.top:
            text(names, "keep-out", box.center().x, box.center().y + 2.5, 3.0, center=True)
            text(names, f"{box.width():g} x {box.height():g} um", box.center().x, box.center().y - 2.5, 3.0,
                 center=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = lef_sizes()
    design = read_def(arguments.def_file)
    units = assign_units(design)
    missing = {design.components[name].master for name in units} - sizes.keys()
    missing |= {design.components[name].master for name in design.macros()} - sizes.keys()
    if missing:
        sys.exit(f"no LEF size for {', '.join(sorted(missing))}")

    # cells under the macros and the keep-out
    picture = Picture()
    die = picture.layer("die", 0xffffff, frame=0x000000)
    die.insert(design.die)
    layers = {key: picture.layer(key, color) for key, _, color, _ in LEGEND}
    for name, unit in units.items():
        layers[unit].insert(design.box(name, sizes))
    draw_macros(picture, design, sizes)
    draw_keepout(picture, design)

    # legend east of the die
    counts = collections.Counter(units.values())
    legend = picture.layer("legend", 0x000000, width=0)
    left = design.die.right + 8.0
    row = design.die.top - 6.0
    for key, label, _, _ in LEGEND:
        # the two-lane slice has no lanes 2 and 3
        if not counts[key]:
            continue
        layers[key].insert(db.DBox(left, row, left + 6.0, row + 4.0))
        text(legend, f"{label} ({counts[key]:,})", left + 8.0, row + 0.5, 3.0)
        row -= 8.0
    frame = db.DBox(design.die.left - 3.0, design.die.bottom - 3.0, left + 82.0, design.die.top + 3.0)
    picture.save(arguments.png_file, arguments.width, frame)

    print(f"Standard cells by unit over the {len(design.macros())} macros and the keep-out, from "
          f"{arguments.def_file} ({design.die.width():.3f} x {design.die.height():.3f} um, {len(units):,} cells "
          f"without fill and taps, repair buffers counted with the unit they serve)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
