#!/usr/bin/env python3
"""Draws the static drop of each rail at 1.25 times the power-virus power from a sign-off run's voltages."""

import argparse
import csv
import sys
from pathlib import Path

import numpy
import klayout.db as db

import ir_per_rail
import unit_picture

RAILS = ("VDD", "VSS")
STEP_PCT = 0.1

# blue to red over 0 to the limit
RAMP = [(0.0, 0x2c3e9e), (0.25, 0x2c9ed8), (0.5, 0x3cb44b), (0.75, 0xf2d13a), (1.0, 0xd7301f)]
OVER_LIMIT = 0x8e0152


def fail(message):
    print(f"drop_map: {message}", file=sys.stderr)
    sys.exit(2)


def ramp(fraction):
    for (low, low_color), (high, high_color) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            channels = [round((1 - weight) * ((low_color >> shift) & 0xff) + weight * ((high_color >> shift) & 0xff))
                        for shift in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return RAMP[-1][1]


def read_drops(path, rail):
    """Instance names, places in um and drops at the scaled power in % of the supply"""
    if not path.is_file():
        fail(f"missing {path}")
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            fail(f"empty {path}")
        volt = ir_per_rail.column(header, "voltage", "voltage (v)", "v")
        xcol = ir_per_rail.column(header, "x location", "x", "x (um)")
        ycol = ir_per_rail.column(header, "y location", "y", "y (um)")
        name = ir_per_rail.column(header, "instance", "node", "name")
        names, places, drops = [], [], []
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                voltage = float(row[volt])
                places.append((float(row[xcol]), float(row[ycol])))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unreadable line {row}")
            names.append(row[name])
            drops.append(ir_per_rail.SUPPLY_V - voltage if rail == "VDD" else voltage)
    if not drops:
        fail(f"no nodes in {path}")
    scale = 100.0 * ir_per_rail.SCALE / ir_per_rail.SUPPLY_V
    return names, numpy.array(places), scale * numpy.array(drops)


def describe(name, design):
    component = design.components.get(name)
    if component is None:
        return "not in the DEF"
    if unit_picture.MACRO_MASTER.match(component.master):
        return f"{unit_picture.macro_label(name)} macro"
    if unit_picture.PHYSICAL_MASTER.match(component.master):
        return "fill or tap cell"
    unit = unit_picture.unit_by_name(name)
    labels = {key: label for key, label, _, _ in unit_picture.LEGEND}
    return labels.get(unit, "top-level cell")


def draw(rail, names, places, drops, worst, design, sizes, path, width, bin_um):
    levels = round(ir_per_rail.LIMIT_PCT / STEP_PCT)
    picture = unit_picture.Picture()
    picture.layer("die", 0xffffff, frame=0x000000).insert(design.die)
    colors = [picture.layer(f"level {level}", ramp((level + 0.5) / levels)) for level in range(levels)]
    colors.append(picture.layer("over limit", OVER_LIMIT))

    def level(drop):
        return min(int(max(drop, 0.0) / STEP_PCT), levels)

    # worst drop per bin, macros apart
    macros = set(design.macros())
    is_cell = numpy.array([name not in macros for name in names])
    columns = int(numpy.ceil(design.die.width() / bin_um))
    rows = int(numpy.ceil(design.die.height() / bin_um))
    column = numpy.clip(((places[:, 0] - design.die.left) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((places[:, 1] - design.die.bottom) / bin_um).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (row[is_cell], column[is_cell]), drops[is_cell])

    # A bin under a wide cell can miss a node of its own, so empty bins take their neighbours' worst.
    padded = numpy.pad(grid, 1, constant_values=-1.0)
    around = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                        for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    grid = numpy.where(grid < 0.0, around, grid)
    for y, x in zip(*numpy.nonzero(grid >= 0.0)):
        left = design.die.left + x * bin_um
        bottom = design.die.bottom + y * bin_um
        colors[level(grid[y, x])].insert(db.DBox(left, bottom, left + bin_um, bottom + bin_um))

    # A macro has one node in the file, so its whole body takes that node's colour.
    for index in numpy.nonzero(~is_cell)[0]:
        if names[index] in design.components:
            colors[level(drops[index])].insert(design.box(names[index], sizes))
    unit_picture.draw_macros(picture, design, sizes, pattern=1, labels=False)
    unit_picture.draw_keepout(picture, design)

    # worst point
    drop, x, y = worst
    marks = picture.layer("worst", 0x000000, width=2)
    circle = [db.DPoint(x + 4.0 * numpy.cos(angle), y + 4.0 * numpy.sin(angle))
              for angle in numpy.linspace(0.0, 2.0 * numpy.pi, 33)]
    marks.insert(db.DPath(circle, 0.8))
    marks.insert(db.DPath([db.DPoint(x - 7.0, y), db.DPoint(x + 7.0, y)], 0.5))
    marks.insert(db.DPath([db.DPoint(x, y - 7.0), db.DPoint(x, y + 7.0)], 0.5))

    # colour bar east of the die
    legend = picture.layer("legend", 0x000000, width=0)
    left = design.die.right + 10.0
    bottom = design.die.bottom + 8.0
    step = (design.die.height() - 50.0) / levels
    for index, shapes in enumerate(colors[:levels]):
        shapes.insert(db.DBox(left, bottom + index * step, left + 8.0, bottom + (index + 1) * step))
    for tick in range(0, levels + 1, 5):
        unit_picture.text(legend, f"{tick * STEP_PCT:.1f}%", left + 10.0, bottom + tick * step - 1.5, 3.0)
    over = bottom + levels * step + 3.0
    colors[levels].insert(db.DBox(left, over, left + 8.0, over + 4.0))
    unit_picture.text(legend, "over limit", left + 10.0, over + 0.5, 3.0)
    top = design.die.top - 4.0
    lines = [f"{rail} drop at {ir_per_rail.SCALE:g} x", "power-virus power", f"in % of {ir_per_rail.SUPPLY_V:g} V",
             "", f"worst {drop:.2f}% at", f"({x:.1f}, {y:.1f}) um"]
    for index, line in enumerate(lines):
        unit_picture.text(legend, line, left - 2.0, top - 5.0 * index, 3.0)

    frame = db.DBox(design.die.left - 3.0, design.die.bottom - 3.0, left + 50.0, design.die.top + 3.0)
    picture.save(str(path), width, frame)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=Path, help="ir folder of a whole sign-off run")
    parser.add_argument("out", type=Path, help="folder for the pictures")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="the run's layout, by default layout/final.def beside the ir folder")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--bin", type=float, default=1.0, help="map bin in um")
    arguments = parser.parse_args()

    def_file = arguments.def_file or arguments.ir.resolve().parent / "layout" / "final.def"
    sizes = unit_picture.lef_sizes()
    design = unit_picture.read_def(str(def_file), nets=False)
    arguments.out.mkdir(parents=True, exist_ok=True)

    table = []
    for rail in RAILS:
        voltages = arguments.ir / f"{rail}.voltage.csv"
        (drop, x, y, where), _ = ir_per_rail.worst_drop(voltages, rail)
        names, places, drops = read_drops(voltages, rail)
        worst_pct = 100.0 * ir_per_rail.SCALE * drop / ir_per_rail.SUPPLY_V
        same_node = [names[index] for index in numpy.nonzero(
            (numpy.abs(places[:, 0] - x) < 1e-3) & (numpy.abs(places[:, 1] - y) < 1e-3)
            & (drops >= worst_pct - 1e-9))[0]]
        if where not in same_node or abs(drops.max() - worst_pct) > 1e-9:
            fail(f"{voltages}: the map and ir_per_rail.py disagree on the worst node")

        path = arguments.out / f"drop_{rail}.png"
        draw(rail, names, places, drops, (worst_pct, x, y), design, sizes, path, arguments.width, arguments.bin)
        others = f" and {len(same_node) - 1} more on that node" if len(same_node) > 1 else ""
        table.append((rail, f"{1000 * ir_per_rail.SCALE * drop:.1f} mV", f"{worst_pct:.2f}%", f"({x:.1f}, {y:.1f})",
                      unit_picture.plain(where) + others, describe(where, design), str(path)))

    header = ("Rail", "Worst drop", "Of supply", "At (um)", "Instance", "Unit or macro", "Picture")
    widths = [max(len(line[column]) for line in table + [header]) for column in range(len(header))]
    print(f"Worst static drop at {ir_per_rail.SCALE:g} x the power-virus power, {arguments.ir}, "
          f"limit {ir_per_rail.LIMIT_PCT:g}% of {ir_per_rail.SUPPLY_V:g} V")
    for line in [header] + table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
