#!/usr/bin/env python3
"""Estimate against extraction: table from the sessions of flow/scripts/estimate_check.tcl.

Reads, from the flow's report folder, the clock arrival by group, the endpoint slacks and the
clock nets' capacitance of the tree's placement estimate (4_cts), the global-route estimate
(5_1_grt) and extraction (6_final), at the slow and the fast corner, and prints:
  - each clock group's mean arrival per stage and corner and its difference to extraction;
  - the clock nets' total wire capacitance, estimate over extraction;
  - for the worst 50 and 300 endpoints by extracted slack (setup at SS, hold at FF), the shift
    of each estimate against extraction (estimate minus extraction; positive: the estimate was
    optimistic).
A missing report or an unparsed file stops it with an error.

Usage: estimate_table.py REPORTS_DIR
"""
import re
import statistics
import sys
from pathlib import Path

STAGES = ("4_cts", "5_1_grt", "6_final")
LABEL = {"4_cts": "tree (placement estimate)", "5_1_grt": "global route (estimate)",
         "6_final": "final (extracted)"}
CORNERS = ("slow", "fast")


def read(path):
    if not path.is_file():
        sys.exit(f"estimate_table: missing {path}")
    return path.read_text()


def arrivals(text, path):
    groups = {}
    for line in text.splitlines():
        m = re.match(r"^(\S+(?: \S+)*?)\s+(slow|fast)\s+pins\s+(\d+)\s+arrival min\s+(-?[\d.]+)"
                     r" mean\s+(-?[\d.]+) max\s+(-?[\d.]+) ps", line)
        if m:
            groups[m.group(1)] = float(m.group(5))
    if not groups:
        sys.exit(f"estimate_table: no clock arrival in {path}")
    return groups


def endpoints(text, path):
    slack = {}
    for line in text.splitlines():
        m = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if m:
            slack[m.group(1)] = float(m.group(4))
    if not slack:
        sys.exit(f"estimate_table: no endpoint in {path}")
    return slack


def clock_caps(text, path):
    caps = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"estimate_table: unparsed line in {path}: {line}")
        caps[fields[0]] = float(fields[1])
    if not caps:
        sys.exit(f"estimate_table: no clock net in {path}")
    return caps


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    reports = Path(sys.argv[1])
    data = {}
    for stage in STAGES:
        for corner in CORNERS:
            name = f"estimate_{stage}_{corner}"
            p = reports / f"{name}_summary.txt"
            e = reports / f"{name}_endpoints.txt"
            c = reports / f"{name}_clock_nets.txt"
            data[stage, corner] = (arrivals(read(p), p), endpoints(read(e), e),
                                   clock_caps(read(c), c))

    print("Clock arrival, mean of each group (ps)")
    print()
    groups = sorted(data["6_final", "slow"][0])
    for corner in CORNERS:
        print(f"{corner.upper():4} {'group':20} " + " ".join(f"{s:>9}" for s in STAGES)
              + "   tree-ext   grt-ext")
        for group in groups:
            row = [data[s, corner][0].get(group) for s in STAGES]
            if None in row:
                sys.exit(f"estimate_table: group {group} missing at {corner}")
            print(f"{'':4} {group:20} " + " ".join(f"{v:9.1f}" for v in row)
                  + f"   {row[0] - row[2]:+8.1f}  {row[1] - row[2]:+8.1f}")
        print()

    print("Clock nets' wire capacitance, estimate over extraction (slow corner)")
    ext = data["6_final", "slow"][2]
    for stage in STAGES[:2]:
        est = data[stage, "slow"][2]
        common = [n for n in est if n in ext]
        total_est = sum(est[n] for n in common)
        total_ext = sum(ext[n] for n in common)
        print(f"  {LABEL[stage]:28} {len(common):5} nets  {total_est:8.1f} fF against "
              f"{total_ext:8.1f} fF: {total_est / total_ext:.3f}")
    print()

    print("Endpoint slack shift, estimate minus extraction (ps; positive: estimate optimistic)")
    for corner in CORNERS:
        check = "setup" if corner == "slow" else "hold"
        ext = data["6_final", corner][1]
        worst = min(ext.values())
        for stage in STAGES[:2]:
            est = data[stage, corner][1]
            common = sorted((n for n in ext if n in est), key=lambda n: ext[n])
            for count in (50, 300):
                shift = sorted(est[n] - ext[n] for n in common[:count])
                print(f"  {corner.upper()} {check:5} {LABEL[stage]:28} worst {count:3}: mean "
                      f"{statistics.mean(shift):+6.1f} median {statistics.median(shift):+6.1f} "
                      f"min {shift[0]:+6.1f} max {shift[-1]:+6.1f}")
            print(f"  {corner.upper()} {check:5} {LABEL[stage]:28} worst slack "
                  f"{min(est.values()):+.2f} against {worst:+.2f} extracted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
