#!/usr/bin/env python3
# Pin order from the top's port list

import re
import sys

# Interfaces along the south edge, west to east, in the fabric stop's order
SOUTH = ["ing0_", "push0_", "rsp", "crd", "push1_", "ing1_"]

# North edge, west to east; scan_in[i] and scan_out[i] sit above chain i
NORTH_FIXED = ["scan_en", "clk", "rst_n"]


def read_ports(path):
    text = open(path).read()
    header = text[text.index("(", text.index("module cps_top")):]
    header = header[:header.index(");")]
    ports = []
    for direction, msb, name in re.findall(
            r"\b(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)", header):
        width = int(msb) + 1 if msb else 1
        ports.append((name, direction, width))
    return ports


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def main():
    rtl, out = sys.argv[1], sys.argv[2]
    ports = read_ports(rtl)
    print(f"pin_order: {len(ports)} ports read from {rtl}")

    south = []
    for prefix in SOUTH:
        group = [port for port in ports if port[0].startswith(prefix)]
        if not group:
            sys.exit(f"pin_order: no port starts with {prefix}")
        for name, _, width in group:
            south += bits(name, width)

    # Scan pairs spread over the edge, the clock and its neighbours at the centre
    scan_in = dict(ports_by_name(ports, "scan_in"))
    scan_out = dict(ports_by_name(ports, "scan_out"))
    chains = scan_in["scan_in"]
    if scan_out["scan_out"] != chains:
        sys.exit("pin_order: scan_in and scan_out differ in width")
    north = []
    for chain in range(chains):
        if chain == chains // 2:
            north += NORTH_FIXED
        north += [f"scan_in[{chain}]", f"scan_out[{chain}]"]

    placed = set(south) | set(north)
    every = {bit for name, _, width in ports for bit in bits(name, width)}
    if placed != every:
        sys.exit(f"pin_order: ports without a place: {sorted(every - placed)}")

    with open(out, "w") as file:
        file.write("# Alliston-CPS pin order, west to east on each edge\n")
        for pin in south:
            file.write(f"south {pin}\n")
        for pin in north:
            file.write(f"north {pin}\n")
    print(f"pin_order: {len(south)} pins south, {len(north)} north, written to {out}")


def ports_by_name(ports, name):
    return [(port[0], port[2]) for port in ports if port[0] == name]


if __name__ == "__main__":
    main()
