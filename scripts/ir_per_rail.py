#!/usr/bin/env python3
"""Static drop per rail at 1.25 times the power-virus power.

Reads the node voltages that a whole sign-off run leaves in OUT/ir/VDD.voltage.csv and
OUT/ir/VSS.voltage.csv (the drop of that run, at the power of the power_virus workload on the
final netlist), scales the worst drop of each rail by 1.25 (static drop is linear in current)
and holds it to 3% of the supply. The power, the run's verdict line and the database it read come
from OUT/report.json.

    python3 scripts/ir_per_rail.py build/signoff/walnut_llr [--out REPORT]

Exits 1 when a rail is over the limit, and 2 when a file, a column or a number is missing or
unreadable: no figure is made up for a rail that could not be read.
"""

import argparse
import csv
import json
import sys
from pathlib import Path

SUPPLY_V = 0.7      # ASAP7 typical corner, the corner of sign-off's power and drop
SCALE = 1.25        # the specification's margin on the power-virus power
LIMIT_PCT = 3.0     # per rail, at SCALE times the power


def fail(message):
    print(f"ir_per_rail: {message}", file=sys.stderr)
    sys.exit(2)


def column(header, *names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    fail(f"no column {' or '.join(names)} in {header}")


def worst_drop(path, rail):
    """The largest drop from the rail's ideal voltage, with its place, from a voltage file."""
    if not path.is_file():
        fail(f"missing {path}")
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            fail(f"empty {path}")
        volt = column(header, "voltage", "voltage (v)", "v")
        xcol = column(header, "x location", "x", "x (um)")
        ycol = column(header, "y location", "y", "y (um)")
        name = None
        for candidate in ("instance", "node", "name"):
            if candidate in [h.strip().lower() for h in header]:
                name = column(header, candidate)
                break
        ideal = SUPPLY_V if rail == "VDD" else 0.0
        worst = None
        count = 0
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                voltage = float(row[volt])
                x = float(row[xcol])
                y = float(row[ycol])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unreadable line {row}")
            drop = ideal - voltage if rail == "VDD" else voltage - ideal
            count += 1
            if worst is None or drop > worst[0]:
                where = row[name] if name is not None else ""
                worst = (drop, x, y, where)
    if worst is None:
        fail(f"no nodes in {path}")
    return worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="folder of a whole sign-off run")
    parser.add_argument("--out", dest="report", type=Path, help="also write the lines here")
    args = parser.parse_args()

    report_json = args.out / "report.json"
    if not report_json.is_file():
        fail(f"missing {report_json}")
    report = json.loads(report_json.read_text())
    figures = report.get("figures", {})
    power = figures.get("power_mw")
    if power is None:
        fail(f"no power_mw figure in {report_json}: the power check did not run")

    lines = [f"Run: {args.out} ({report.get('verdict', 'verdict not recorded')})",
             f"Power-virus power {power:.1f} mW; drop scaled by {SCALE} (linear in current), "
             f"limit {LIMIT_PCT:.1f}% of {SUPPLY_V:.2f} V"]
    failed = False
    for rail in ("VDD", "VSS"):
        (drop, x, y, where), count = worst_drop(args.out / "ir" / f"{rail}.voltage.csv", rail)
        scaled = SCALE * drop
        pct = 100.0 * scaled / SUPPLY_V
        ok = pct <= LIMIT_PCT
        failed |= not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} {rail}: {1000 * drop:.1f} mV at the workload "
                     f"({100 * drop / SUPPLY_V:.2f}%), {1000 * scaled:.1f} mV = {pct:.2f}% at "
                     f"{SCALE} x, worst at ({x:.1f}, {y:.1f}) um {where} over {count} nodes")
    text = "\n".join(lines)
    print(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
