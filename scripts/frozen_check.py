#!/usr/bin/env python3
"""Macro, pin and strap places of a layout against the frozen one"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\b(.*?);", re.M | re.S)
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read(path, macro_pattern):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    macros = {name: (master, x, y, orient) for name, master, x, y, orient in COMPONENT.findall(components)
              if re.match(macro_pattern, master)}
    pins_text = text.split("\nPINS", 1)[1].split("END PINS", 1)[0]
    pins = {}
    for name, body in PIN.findall(pins_text):
        place = PIN_PLACE.search(body)
        layer = PIN_LAYER.search(body)
        if place:
            pins[name] = (place.groups(), layer.groups() if layer else None)
    if not die or not macros or not pins:
        sys.exit(f"frozen-check: FAIL {path}: die {bool(die)}, {len(macros)} macros, {len(pins)} pins read")
    return die.group(1).split(), macros, pins


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    return text[start:end] if start >= 0 and end >= 0 else ""


# DEF orientations as maps of a shape's corner around the pin's origin
ORIENT = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x),
          "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x)}
PORT_SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
WIRE = re.compile(r"^\s*(?:\+\s+(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(\d+)(.*)$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# Shapes of each port of a pin, in die coordinates
def pin_shapes(body):
    ports = []
    for port in re.split(r"\+\s+PORT\b", body)[1:] or [body]:
        place = PIN_PLACE.search(port)
        if not place:
            return None
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, *corners in PORT_SHAPE.findall(port):
            (x1, y1), (x2, y2) = (ORIENT[orient](int(corners[0]), int(corners[1])),
                                  ORIENT[orient](int(corners[2]), int(corners[3])))
            shapes.append((layer, min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y))
        if not shapes:
            return None
        ports.append(tuple(sorted(shapes)))
    return tuple(sorted(ports))


def read_interface(path, layers):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    signal_pins = {}
    supply_pins = {}
    for name, body in PIN.findall(section(text, "PINS")):
        supply = re.search(r"\+\s+SPECIAL\b|\+\s+USE\s+(POWER|GROUND)\b", body)
        (supply_pins if supply else signal_pins)[name] = pin_shapes(body)

    # Special wires on the strap layers, one segment each; vias are left out
    wires = set()
    net = None
    for line in section(text, "SPECIALNETS").splitlines():
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        wire = WIRE.match(line)
        if not wire or wire.group(1) not in layers or int(wire.group(2)) == 0:
            continue
        points = []
        for x, y in POINT.findall(wire.group(3)):
            last = points[-1] if points else (None, None)
            points.append((int(last[0] if x == "*" else x), int(last[1] if y == "*" else y)))
        shape = re.search(r"\+\s+SHAPE\s+(\S+)", wire.group(3))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            wires.add((net, wire.group(1), int(wire.group(2)), shape.group(1) if shape else "",
                       min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    unread = [name for name, shapes in {**signal_pins, **supply_pins}.items() if not shapes]
    if not die or not signal_pins or not supply_pins or not wires or unread:
        sys.exit(f"frozen-check: FAIL {path}: die {bool(die)}, {len(signal_pins)} signal pins, {len(supply_pins)}"
                 f" supply pins, {len(wires)} supply wires on {' '.join(layers)} read"
                 f"{', no shape read of ' + ' '.join(unread[:5]) if unread else ''}")
    return die.group(1).split(), signal_pins, supply_pins, wires


# Shapes of a pin that the other one lacks
def describe(shapes, other):
    if len(shapes) != len(other):
        return f"{len(shapes)} ports"
    own = [shape for port, other_port in zip(shapes, other) for shape in port if shape not in other_port]
    return ", ".join(f"{layer} ({x1} {y1}) ({x2} {y2})" for layer, x1, y1, x2, y2 in own) or "the same shapes"


def compare_interface(frozen, changed, layers):
    frozen_die, frozen_signals, frozen_supplies, frozen_wires = read_interface(frozen, layers)
    changed_die, changed_signals, changed_supplies, changed_wires = read_interface(changed, layers)
    faults = []
    if frozen_die != changed_die:
        faults.append(f"die {' '.join(changed_die)} instead of {' '.join(frozen_die)}")
    for kind, frozen_pins, changed_pins in (("pin", frozen_signals, changed_signals),
                                            ("supply pin", frozen_supplies, changed_supplies)):
        for name, shapes in frozen_pins.items():
            if name not in changed_pins:
                faults.append(f"{kind} {name} is missing")
            elif changed_pins[name] != shapes:
                faults.append(f"{kind} {name} has {describe(changed_pins[name], shapes)}"
                              f" instead of {describe(shapes, changed_pins[name])}")
        for name in sorted(set(changed_pins) - set(frozen_pins)):
            faults.append(f"{kind} {name} is new")
    for wire in sorted(frozen_wires - changed_wires):
        faults.append(f"{wire[0]} wire on {wire[1]}, {wire[2]} wide, from ({wire[4]} {wire[5]}) to ({wire[6]} {wire[7]})"
                      f" is missing")
    for wire in sorted(changed_wires - frozen_wires):
        faults.append(f"{wire[0]} wire on {wire[1]}, {wire[2]} wide, from ({wire[4]} {wire[5]}) to ({wire[6]} {wire[7]})"
                      f" is new")
    summary = (f"die, {len(frozen_signals)} signal pins, {len(frozen_supplies)} supply pins and"
               f" {len(frozen_wires)} supply wires on {' and '.join(layers)}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--macros", default=r"^fake", help="pattern of macro masters")
    parser.add_argument("--interface", action="store_true",
                        help="compare only the die, the pins and the supply wires of the strap layers, for a new"
                             " implementation whose macros may move")
    parser.add_argument("--strap-layers", nargs="+", default=["M8", "M9"], help="layers of the supply straps")
    args = parser.parse_args()

    print(f"frozen-check: {args.changed} against {args.frozen}")
    if args.interface:
        faults, summary = compare_interface(args.frozen, args.changed, args.strap_layers)
        for fault in faults[:20]:
            print(f"frozen-check: {fault}")
        if faults:
            print(f"frozen-check: FAIL {len(faults)} differences")
            sys.exit(1)
        print(f"frozen-check: PASS {summary} as in the frozen layout")
        return

    frozen_die, frozen_macros, frozen_pins = read(args.frozen, args.macros)
    changed_die, changed_macros, changed_pins = read(args.changed, args.macros)
    faults = []
    if frozen_die != changed_die:
        faults.append(f"die {' '.join(changed_die)} instead of {' '.join(frozen_die)}")
    for name, place in frozen_macros.items():
        if changed_macros.get(name) != place:
            faults.append(f"macro {name} at {changed_macros.get(name)} instead of {place}")
    for name in set(changed_macros) - set(frozen_macros):
        faults.append(f"macro {name} is new")
    for name, place in frozen_pins.items():
        if changed_pins.get(name) != place:
            faults.append(f"pin {name} at {changed_pins.get(name)} instead of {place}")
    for name in set(changed_pins) - set(frozen_pins):
        faults.append(f"pin {name} is new")
    for fault in faults[:20]:
        print(f"frozen-check: {fault}")
    if faults:
        print(f"frozen-check: FAIL {len(faults)} differences")
        sys.exit(1)
    print(f"frozen-check: PASS {len(frozen_macros)} macros and {len(frozen_pins)} pins in their frozen places")


if __name__ == "__main__":
    main()
