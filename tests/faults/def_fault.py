#!/usr/bin/env python3
# Layout faults in a copy of a DEF

import argparse
import os
import re
import sys


def section(text, name):
    start = text.index(f"\n{name} ") + 1
    end = text.index(f"\nEND {name}", start) + 1
    return start, end


def pin_block(pins, name):
    match = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?;\n", pins, re.M | re.S)
    if not match:
        sys.exit(f"fault: pin {name} is not in the DEF")
    return match


PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")


def south_pins(order_file):
    names = []
    for line in open(order_file):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "south":
            names.append(fields[1])
    return names


def swap_pins(text, arguments):
    start, end = section(text, "PINS")
    pins = text[start:end]

    # Take two neighbours from the middle of the south edge
    names = south_pins(arguments.order)
    middle = len(names) // 2
    first, second = names[middle], names[middle + 1]
    one, other = pin_block(pins, first), pin_block(pins, second)
    one_place, other_place = PLACE.search(one.group(0)), PLACE.search(other.group(0))
    edits = [(one, one.group(0).replace(one_place.group(0), other_place.group(0))),
             (other, other.group(0).replace(other_place.group(0), one_place.group(0)))]
    for match, block in sorted(edits, key=lambda edit: -edit[0].start()):
        pins = pins[:match.start()] + block + pins[match.end():]
    print(f"fault: pins {first} and {second} swapped on the south edge"
          f" ({one_place.group(2)} and {other_place.group(2)})")
    return text[:start] + pins + text[end:]


def move_pin(text, arguments):
    start, end = section(text, "PINS")
    pins = text[start:end]
    names = south_pins(arguments.order)
    name = arguments.pin or names[len(names) // 3]
    match = pin_block(pins, name)
    place = PLACE.search(match.group(0))
    x, y = int(place.group(2)), int(place.group(3))
    moved = f"+ {place.group(1)} ( {x + arguments.by} {y} ) {place.group(4)}"
    block = match.group(0).replace(place.group(0), moved)
    print(f"fault: pin {name} moved from x {x} to {x + arguments.by}")
    return text[:start] + pins[:match.start()] + block + pins[match.end():] + text[end:]


def move_macro(text, arguments):
    start, end = section(text, "COMPONENTS")
    components = text[start:end]
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;$", re.M)
    macros = [match for match in pattern.finditer(components) if re.match(arguments.masters, match.group(2))]
    if not macros:
        sys.exit("fault: no macro found")
    match = macros[0]
    x, y = int(match.group(4)), int(match.group(5))
    line = match.group(0).replace(f"( {x} {y} )", f"( {x + arguments.by} {y} )")
    print(f"fault: macro {match.group(1)} ({match.group(2)}) moved from x {x} to {x + arguments.by}")
    return text[:start] + components[:match.start()] + line + components[match.end():] + text[end:]


def move_strap(text, arguments):
    # Move the net's first M9 strap, and the pin shape over it with it
    start, end = section(text, "SPECIALNETS")
    nets = text[start:end]
    net = re.search(rf"^\s*- {arguments.net} .*?;\n", nets, re.M | re.S)
    wire = re.search(r"(ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", net.group(0))
    if not wire:
        sys.exit(f"fault: {arguments.net} has no M9 strap")
    x = int(wire.group(3))
    if wire.group(5) not in ("*", str(x)):
        sys.exit(f"fault: the first M9 strap of {arguments.net} is not vertical")
    moved_x = x + arguments.by
    moved_wire = wire.group(0).replace(f"( {x} ", f"( {moved_x} ")
    block = net.group(0)[:wire.start()] + moved_wire + net.group(0)[wire.end():]
    nets = nets[:net.start()] + block + nets[net.end():]
    text = text[:start] + nets + text[end:]

    start, end = section(text, "PINS")
    pins = text[start:end]
    pin = re.search(rf"^\s*- {arguments.net} \+ NET .*?;\n", pins, re.M | re.S)
    origin = int(PLACE.search(pin.group(0)).group(2))
    left = x - int(wire.group(2)) // 2 - origin
    right = x + int(wire.group(2)) // 2 - origin
    shape = re.search(rf"\+ LAYER M9 \( {left} (-?\d+) \) \( {right} (-?\d+) \)", pin.group(0))
    if not shape:
        sys.exit(f"fault: no pin shape of {arguments.net} over the strap at x {x}")
    moved_shape = (f"+ LAYER M9 ( {left + arguments.by} {shape.group(1)} )"
                   f" ( {right + arguments.by} {shape.group(2)} )")
    block = pin.group(0)[:shape.start()] + moved_shape + pin.group(0)[shape.end():]
    print(f"fault: {arguments.net} strap on M9 and its pin shape moved from x {x} to {moved_x}")
    return text[:start] + pins[:pin.start()] + block + pins[pin.end():] + text[end:]


def net_block(nets, name):
    match = re.search(rf"^\s*- {re.escape(name)} .*?;\n", nets, re.M | re.S)
    if not match:
        sys.exit(f"fault: net {name} is not in the DEF")
    return match


def remove_spare(text, arguments):
    # Delete the cell and every pin of it in the nets
    name = arguments.spare
    start, end = section(text, "COMPONENTS")
    components = text[start:end]
    match = re.search(rf"^\s*- {re.escape(name)} (\S+) .*?;\n", components, re.M | re.S)
    if not match:
        sys.exit(f"fault: spare {name} is not in the DEF")
    count = int(re.match(r"COMPONENTS (\d+) ;", components).group(1))
    components = components[:match.start()] + components[match.end():]
    components = components.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;", 1)
    text = text[:start] + components + text[end:]

    start, end = section(text, "NETS")
    nets, pins = re.subn(rf" \( {re.escape(name)} \w+ \)", "", text[start:end])
    print(f"fault: spare {name} ({match.group(1)}) removed with {pins} net pins")
    return text[:start] + nets + text[end:]


def float_spare_input(text, arguments):
    # Take one input off its cluster's tie net, which the cluster name gives
    name, pin = arguments.spare, arguments.spare_pin
    tie_net = re.match(r"(spare_\w+_\d\d)_", name).group(1) + "_low"
    start, end = section(text, "NETS")
    nets = text[start:end]
    match = net_block(nets, tie_net)
    block, found = re.subn(rf" \( {re.escape(name)} {re.escape(pin)} \)", "", match.group(0))
    if found != 1:
        sys.exit(f"fault: {name} {pin} is not on {tie_net}")
    print(f"fault: input {pin} of {name} taken off {tie_net}")
    return text[:start] + nets[:match.start()] + block + nets[match.end():] + text[end:]


FAULTS = {"swap-pins": swap_pins, "move-pin": move_pin, "move-macro": move_macro, "move-strap": move_strap,
          "remove-spare": remove_spare, "float-spare-input": float_spare_input}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--order", default="flow/cps.pins", help="pin order file")
    parser.add_argument("--pin", help="pin to move (default: a third of the way along the south edge)")
    parser.add_argument("--masters", default=r"^fake", help="pattern of macro masters")
    parser.add_argument("--net", default="VDD", help="supply net whose strap moves")
    parser.add_argument("--by", type=int, default=2160, help="distance in database units")
    parser.add_argument("--spare", default="spare_engine_07_nand2_2", help="spare cell to remove or float")
    parser.add_argument("--spare-pin", default="B", help="input of the spare to take off its tie net")
    arguments = parser.parse_args()

    print(f"fault: {arguments.fault} in {arguments.def_file}")
    with open(arguments.def_file) as source:
        text = source.read()
    text = FAULTS[arguments.fault](text, arguments)

    # Replace the file rather than write through it, since a copied build may
    # share the file with the real one
    damaged = arguments.def_file + ".fault"
    with open(damaged, "w") as target:
        target.write(text)
    os.replace(damaged, arguments.def_file)
    print(f"fault: wrote {arguments.def_file}")


if __name__ == "__main__":
    main()
