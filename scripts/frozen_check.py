#!/usr/bin/env python3
"""Macro and pin places of a changed layout against the frozen one"""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--macros", default=r"^fake", help="pattern of macro masters")
    args = parser.parse_args()

    print(f"frozen-check: {args.changed} against {args.frozen}")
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
