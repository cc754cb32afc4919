"""Port-register arrival spread by interface, from arrivals.tcl's output at each corner.

usage: spread_table.py LABEL:FILE ...
"""
import statistics
import sys

def interface(port):
    name = port.split("[")[0]
    if name in ("tms", "tdi", "tdo", "trst_n"):
        return "jtag"
    if name.startswith("scan_"):
        return "scan"
    if "_" in name and name.split("_")[0] in ("smp", "wgt", "llr", "axil", "ctl"):
        return name.split("_")[0]
    return name


def read(path):
    sinks, ports = {}, {}
    for line in open(path):
        words = line.replace("{", "").replace("}", "").split()
        if words[0] == "sink":
            sinks.setdefault(words[1], {})[words[2]] = float(words[3]) * 1000
        elif words[0] == "port":
            ports.setdefault(words[2], set()).add(words[1])
    return sinks, ports


def table(label, path):
    sinks, ports = read(path)
    print(f"\n{label} ({path})")
    print(f"{'interface':10} {'clock':8} {'regs':>5} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7} {'worst off':>9}")
    for clock, pins in sorted(sinks.items()):
        mean = statistics.mean(pins.values())
        at_ports = {pin: pins[pin] for pin in ports if pin in pins}
        groups = {}
        for pin in at_ports:
            for port in ports[pin]:
                groups.setdefault(interface(port), set()).add(pin)
        rows = sorted(groups.items()) + [("all", set(at_ports))]
        for group, members in rows:
            values = [pins[pin] for pin in members]
            worst = max(abs(v - mean) for v in values)
            print(f"{group:10} {clock:8} {len(values):5d} {min(values):7.1f} {statistics.mean(values):7.1f} "
                  f"{max(values):7.1f} {max(values) - min(values):7.1f} {worst:9.1f}")
        print(f"{'(mean of all ' + str(len(pins)) + ' registers: ' + format(mean, '.1f') + ' ps)':>60}")

for argument in sys.argv[1:]:
    label, path = argument.split(":", 1)
    table(label, path)
