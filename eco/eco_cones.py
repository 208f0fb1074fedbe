#!/usr/bin/env python3
"""The start netlist with the changed registers' cones taken from the patched one"""

import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import eco_cone_check as cones  # noqa: E402

PREFIX = "eco_"


def say(message):
    print(f"eco_cones: {message}", flush=True)


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def logical(netlist, net):
    (source, inverted), _ = netlist.through_repeaters(net)
    return source, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL with the start's scan chains")
    parser.add_argument("--registers", required=True, help="list of the registers that the change alters")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, repeated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    began = time.time()
    try:
        masters = cones.read_lef(args.lef)
        entries = cones.read_registers(args.registers)
        say(f"reading {args.start}")
        start = cones.Netlist(args.start, masters)
        say(f"reading {args.patched}")
        patched = cones.Netlist(args.patched, masters)
        patched_region = cones.Region(patched, entries, args.patched)
        start_region = cones.Region(start, [cones.Entry(e.pattern, e.kind, e.reason, e.line) for e in entries], args.start)
        say(f"cones: {len(patched_region.cells)} logic cells in the patched netlist, {len(start_region.cells)} in the start")

        # Index the start's cone cells by master and the logical sources of their inputs
        def start_key(name):
            master, _ = start.cells[name]
            return master, frozenset((pin, logical(start, net)) for pin, net in start.inputs(name))

        index = collections.defaultdict(list)
        for name in sorted(start_region.cells):
            index[start_key(name)].append(name)

        # Map a patched source onto the start, through the matched cells
        matched = {}
        added = set()

        def start_source(source):
            if source.startswith("<"):
                return source
            cell, pin = source.rsplit("/", 1)
            if cell in matched:
                return f"{matched[cell]}/{pin}"
            if cell in added or cell not in start.cells:
                return None
            return source

        # Pair the patched cone cells with start cells, inputs first
        level = {}
        order = []
        pending = sorted(patched_region.cells)
        while pending:
            rest = []
            for name in pending:
                drivers = [patched.driver.get(net) for _, net in patched.inputs(name)]
                if all(d is None or d[0] == "<port>" or d[0] not in patched_region.cells or d[0] in level for d in drivers):
                    level[name] = len(order)
                    order.append(name)
                else:
                    rest.append(name)
            if len(rest) == len(pending):
                raise cones.CheckError(f"a loop through the patched cone at {rest[0]}")
            pending = rest
        for name in order:
            master, _ = patched.cells[name]
            sources = []
            for pin, net in patched.inputs(name):
                source, inverted = logical(patched, net)
                mapped = start_source(source)
                if mapped is None:
                    sources = None
                    break
                sources.append((pin, (mapped, inverted)))
            candidates = index.get((master, frozenset(sources))) if sources is not None else None
            if candidates:
                matched[name] = candidates.pop()
            else:
                added.add(name)
        say(f"{len(matched)} cone cells kept, {len(added)} taken from the patched netlist")

        # The start net that carries a patched net's signal, or a new net
        def net_for(net):
            driver = patched.driver.get(net)
            if net.startswith("<const"):
                return net
            if driver is None:
                raise cones.CheckError(f"patched net {net} has no driver")
            cell, pin = driver
            if cell == "<port>":
                return start.net(pin)
            if cell in matched:
                return start.cells[matched[cell]][1][pin]
            if cell in added or cell not in start.cells:
                return PREFIX + net
            return start.cells[cell][1][pin]

        cells = {name: (master, dict(pins)) for name, (master, pins) in start.cells.items()}
        rewired = 0

        # New registers and gates, and the new cone cells
        new_cells = [name for name in patched.cells if name not in start.cells and patched.kind(name) in ("register", "gate")]
        for name in sorted(added) + sorted(new_cells):
            master, pins = patched.cells[name]
            target = PREFIX + name if name in added else name
            if target in cells:
                raise cones.CheckError(f"cell {target} already in the start netlist")
            cells[target] = (master, {pin: net_for(net) if pin not in masters[master].clock_pins else start.net("clk")
                                      for pin, net in pins.items()})

        # Drive anew every data pin of a changed register or its clock gate,
        # and every scan pin, whose logical source changed
        changed_data = {name for name, entry in patched_region.registers.items() if entry.kind in ("data", "new")}
        changed_data |= set(patched_region.gates)
        for name, (master, pins) in patched.cells.items():
            if name not in start.cells or patched.kind(name) not in ("register", "gate"):
                continue
            for pin, net in patched.inputs(name):
                if pin in masters[master].clock_pins:
                    continue
                if pin not in cones.SCAN_PINS and name not in changed_data:
                    continue
                source, inverted = logical(patched, net)
                wanted = start_source(source)
                if wanted is not None and (wanted, inverted) == logical(start, start.cells[name][1][pin]):
                    continue
                cells[name][1][pin] = net_for(net)
                rewired += 1
        say(f"{rewired} register, gate and scan pins driven anew, {len(new_cells)} registers and gates added")

        # Take out the start's cone cells and repeaters that now drive nothing
        loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if masters[master].pins[pin] == "input":
                    loads[net].append(name)
        for port, direction in start.ports.items():
            if direction == "output":
                loads[start.net(port)].append("<port>")
        removable = set(start_region.cells) - set(matched.values())
        removable |= {name for name in start_region.buffers if start.kind(name) == "logic"}
        removed = set()
        changed = True
        while changed:
            changed = False
            for name in sorted(removable - removed):
                outputs = [net for pin, net in cells[name][1].items() if masters[cells[name][0]].pins[pin] == "output"]
                if all(load in removed for net in outputs for load in loads[net]):
                    removed.add(name)
                    changed = True
        for name in removed:
            del cells[name]
        say(f"{len(removed)} start cells no longer used, taken out")

        # Take out new cells whose outputs nothing loads
        unused = True
        while unused:
            used = {net for master, pins in cells.values() for pin, net in pins.items() if masters[master].pins[pin] == "input"}
            used |= {start.net(port) for port, direction in start.ports.items() if direction == "output"}
            idle = [name for name in cells if name.startswith(PREFIX) and not any(
                net in used for pin, net in cells[name][1].items() if masters[cells[name][0]].pins[pin] == "output")]
            for name in idle:
                del cells[name]
            unused = bool(idle)
        say(f"{sum(name.startswith(PREFIX) for name in cells)} new cone cells in use")

        # Check that every load has a driver
        drivers = {}
        for port, direction in start.ports.items():
            if direction == "input":
                drivers[start.net(port)] = "<port>"
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if masters[master].pins[pin] == "output":
                    drivers[net] = name
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if masters[master].pins[pin] == "input" and net not in drivers and not net.startswith("<const"):
                    raise cones.CheckError(f"{name}/{pin} would be left on the undriven net {net}")

        # Write the netlist
        nets = sorted({net for _, pins in cells.values() for net in pins.values()} - set(start.ports))
        with open(args.out, "w") as handle:
            handle.write("// Generated by eco/eco_cones.py: the start netlist with the changed registers' cones of the patched one\n")
            names = sorted({re.sub(r"\[\d+\]$", "", port) for port in start.ports})
            handle.write(f"module cps_top ({', '.join(names)});\n")
            for name in names:
                direction = start.ports.get(name) or start.ports[f"{name}[{start.vectors[name][0]}]"]
                width = start.vectors.get(name)
                handle.write(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};\n")
            for net in nets:
                if not net.startswith("<const"):
                    handle.write(f"  wire {escaped(net)};\n")
            for port, direction in sorted(start.ports.items()):
                if direction == "output" and start.net(port) != port:
                    handle.write(f"  assign {port} = {escaped(start.net(port))};\n")
            def value(net):
                if net == "<const0>":
                    return "1'b0"
                if net == "<const1>":
                    return "1'b1"
                return net if net in start.ports else escaped(net)

            for name in sorted(cells):
                master, pins = cells[name]
                buses = collections.defaultdict(dict)
                connections = []
                for pin, net in sorted(pins.items()):
                    bit = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                    if bit:
                        buses[bit.group(1)][int(bit.group(2))] = net
                    else:
                        connections.append(f".{pin}({value(net)})")
                for bus, bits in sorted(buses.items()):
                    if sorted(bits) != list(range(len(bits))):
                        raise cones.CheckError(f"{name}/{bus} has gaps in its bits")
                    connections.append(f".{bus}({{{', '.join(value(bits[index]) for index in reversed(range(len(bits))))}}})")
                handle.write(f"  {master} {escaped(name)} ({', '.join(connections)});\n")
            handle.write("endmodule\n")
        say(f"{len(cells)} cells written to {args.out} in {time.time() - began:.0f} s")
        return 0
    except cones.CheckError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
