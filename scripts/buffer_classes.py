#!/usr/bin/env python3
"""Buffer counts of a layout netlist by the endpoints they serve"""

import argparse
import collections
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)\w*x\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
NET = re.compile(r"\\\S+|[^{},\s]+")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def parse(path):
    text = open(path).read()
    body = text.split("module", 2)
    if len(body) < 2:
        sys.exit(f"buffer_classes: no module in {path}")
    statements = re.split(r";\s*\n", text)
    cells = {}
    outputs = set()
    for statement in statements:
        statement = statement.strip()
        if statement.startswith("output"):
            outputs.update(re.findall(r"(\\\S+|\w+(?:\[\d+\])?)\s*$", statement.split("output", 1)[1]))
            names = statement.split("output", 1)[1]
            for name in re.split(r",", re.sub(r"\[\d+:\d+\]", "", names)):
                outputs.add(name.strip())
            continue
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name, pins = match.groups()
        connections = []
        for pin, net in PIN.findall(pins):
            for bit in NET.findall(net or ""):
                connections.append((pin, bit.strip()))
        cells[name.strip()] = (cell, connections)
    if not cells:
        sys.exit(f"buffer_classes: no cell instances parsed from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the buffers to classify")
    parser.add_argument("--names", help="file to write each buffer's name and class to, a tab between")
    args = parser.parse_args()

    print(f"buffer_classes: reading {args.netlist}", file=sys.stderr)
    cells = parse(args.netlist)
    print(f"buffer_classes: {len(cells)} instances", file=sys.stderr)

    # Loads of every net, and the net each cell drives
    loads = collections.defaultdict(list)
    driven = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS or pin.endswith("_out"):
                driven[name] = net
            else:
                loads[net].append((name, pin))

    def endpoint_class(name, pin):
        cell = cells[name][0]
        if cell.startswith("fake"):
            return "macro input"
        if cell.startswith("SDF"):
            return {"SI": "scan input", "SE": "scan enable", "D": "flop D"}.get(pin, "flop " + pin)
        if cell.startswith("ICG"):
            return "clock gate " + pin
        return "logic"

    # Follow each buffer through further buffers and inverters to its endpoints
    def endpoints(name, seen):
        found = set()
        net = driven.get(name)
        if net is None:
            return {"unloaded"}
        if not loads.get(net):
            found.add("output port" if not net.startswith("net") else "unloaded")
        for load, pin in loads.get(net, []):
            cell = cells[load][0]
            if (BUFFER.match(cell) or INVERTER.match(cell)) and load not in seen:
                seen.add(load)
                found |= endpoints(load, seen)
            else:
                found.add(endpoint_class(load, pin))
        return found

    selected = [name for name in cells if name.lstrip("\\").startswith(args.prefix)]
    if not selected:
        sys.exit(f"buffer_classes: no instance named {args.prefix}* in {args.netlist}")
    classes = collections.Counter()
    named = []
    for name in selected:
        key = " + ".join(sorted(endpoints(name, {name})))
        classes[key] += 1
        named.append((name.lstrip("\\"), key))

    # Names and classes for a later trace
    if args.names:
        with open(args.names, "w") as names:
            names.writelines(f"{name}\t{key}\n" for name, key in named)
        print(f"buffer_classes: {len(named)} names in {args.names}", file=sys.stderr)

    # Cone of scan_en through buffers and inverters
    cone = collections.Counter()
    queue = ["scan_en"]
    visited = set()
    while queue:
        net = queue.pop()
        for load, pin in loads.get(net, []):
            cell = cells[load][0]
            if (BUFFER.match(cell) or INVERTER.match(cell)) and load not in visited:
                visited.add(load)
                cone[re.sub(r"[\d_]+$", "", load.lstrip("\\"))] += 1
                if load in driven:
                    queue.append(driven[load])

    print(f"{args.prefix}* buffers: {len(selected)}")
    for key, count in classes.most_common():
        print(f"  {count:7d}  {key}")
    print(f"scan_en cone buffers and inverters: {sum(cone.values())}")
    for key, count in cone.most_common():
        print(f"  {count:7d}  {key}")


if __name__ == "__main__":
    main()
