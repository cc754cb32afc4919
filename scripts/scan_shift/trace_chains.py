"""Traces the scan chains of a walnut_llr netlist from scan_out back to scan_in."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def expression(items, position):
    """Net of a single-bit connection, None for a bus or a constant, and the next position"""
    if items[position] == "{":
        depth = 0
        while True:
            if items[position] == "{":
                depth += 1
            elif items[position] == "}":
                depth -= 1
                if depth == 0:
                    return None, position + 1
            position += 1
    if items[position] == ")":
        return None, position
    name = items[position]
    position += 1
    if items[position] == "[":
        end = items.index("]", position)
        name += "".join(items[position:end + 1])
        position = end + 1
    if "'" in name:
        return None, position
    return name, position


def parse(path):
    """Instances as {name: (master, {pin: net})} and the sources of assign statements"""
    items = tokens(path)
    instances = {}
    aliases = {}
    position = 0
    while position < len(items):
        word = items[position]
        if word in ("module", "input", "output", "inout", "wire", "endmodule"):
            while word != "endmodule" and items[position] != ";":
                position += 1
            position += 1
            continue
        if word == "assign":
            target, position = expression(items, position + 1)
            source, position = expression(items, position + 1)
            if target and source:
                aliases[target] = source
            position = items.index(";", position) + 1
            continue

        # cell instance
        master, name = word, items[position + 1]
        pins = {}
        position += 3
        while items[position] != ")":
            if items[position] == ",":
                position += 1
                continue
            pin = items[position + 1]
            net, position = expression(items, position + 3)
            while items[position] != ")":
                position += 1
            position += 1
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
        position = items.index(";", position) + 1
    return instances, aliases


def trace(instances, aliases, chain_count):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    chains = []
    owner = {}
    problems = []
    for chain in range(chain_count):
        net = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        flops = []
        inverters = 0
        buffers = 0
        problem = None
        while net != start:
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                place = f"after {flops[-1]}" if flops else "at the port"
                problem = f"net {net} has no driver ({len(flops)} flops from scan_out, {place})"
                break
            name, pin = drivers[net]
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                if name in owner:
                    problem = f"flop {name} is already on chain {owner[name]}"
                    break
                owner[name] = chain
                flops.append(name)
                inverters += 1
                next_pin = "SI"
            elif BUFFER.match(master):
                buffers += 1
                next_pin = "A"
            elif INVERTER.match(master):
                inverters += 1
                next_pin = "A"
            else:
                problem = f"net {net} is driven by {master} {name}/{pin} ({len(flops)} flops from scan_out)"
                break
            if next_pin not in pins:
                problem = f"pin {name}/{next_pin} is open ({len(flops)} flops from scan_out)"
                break
            net = pins[next_pin]
        if problem:
            problems.append(f"chain {chain}: {problem}")
        chains.append((chain, len(flops), inverters % 2, buffers))
    return chains, problems, owner


def stitch_counts(path):
    counts = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"Scan chain (\d+): (\d+) flops", line)
            if match:
                counts[int(match.group(1))] = int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table", help="chain table for the testbench: chain, length, inversion")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--stitch-log", help="flow log with the stitcher's chain lengths")
    arguments = parser.parse_args()

    instances, aliases = parse(arguments.netlist)
    chains, problems, owner = trace(instances, aliases, arguments.chains)

    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    for chain, length, inverted, buffers in chains:
        polarity = "inverted" if inverted else "true"
        print(f"chain {chain:2d}: {length:4d} flops, {buffers} buffers, {polarity}")
    print(f"{len(owner)} of {len(scan_flops)} scan flops on {arguments.chains} chains")

    if arguments.stitch_log:
        counts = stitch_counts(arguments.stitch_log)
        for chain, length, _, _ in chains:
            if counts.get(chain) != length:
                problems.append(f"chain {chain}: {length} flops in the netlist, {counts.get(chain)} in {arguments.stitch_log}")

    if problems:
        for problem in problems:
            print(f"BROKEN {problem}")
        print("SCAN TRACE FAIL")
        return 1

    with open(arguments.table, "w") as table:
        for chain, length, inverted, _ in chains:
            table.write(f"{chain} {length} {inverted}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
