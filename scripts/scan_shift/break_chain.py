#!/usr/bin/env python3
# Broken copy of a netlist for the scan check's own test

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cell_models import Library  # noqa: E402
from chains import Design  # noqa: E402
from netlist import Netlist, pin_text, set_pin_text  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--mode", choices=("swap", "cut", "gate"), default="swap",
                        help="swap the scan inputs of two flops on two chains, cut one flop's scan"
                             " input, or hold one clock gate's scan enable low")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    design = Design(netlist, Library(arguments.kit, arguments.models))
    text = pathlib.Path(arguments.netlist).read_text()
    count = len(netlist.port_bits("scan_out"))

    # Pick flops in the middle of two chains far apart
    first, second = 3 % count, (3 + count // 2) % count
    flops = {index: design.chain(index)[0] for index in (first, second)}
    position = min(len(flops[first]), len(flops[second])) // 2
    one, other = flops[first][position], flops[second][position]

    if arguments.mode == "swap":
        one_input = pin_text(text, one.name, "SI")
        other_input = pin_text(text, other.name, "SI")
        text = set_pin_text(text, one.name, "SI", other_input)
        text = set_pin_text(text, other.name, "SI", one_input)
        print(f"break: scan inputs of {one.name} (chain {first}) and {other.name} (chain {second})"
              f" swapped at position {position}")
    elif arguments.mode == "cut":
        text = set_pin_text(text, one.name, "SI", "1'b0")
        print(f"break: scan input of {one.name} (chain {first}, position {position}) tied low")
    else:
        # Find the clock gate of the first gated flop past that point
        def clock_gate(flop):
            net, _ = design.back_through_buffers(flop.pins["CLK"][0])
            instance, _ = design.drivers.get(net, (None, None))
            return instance if instance is not None and re.match(r"^ICG", instance.cell) else None

        gated = next((flop for flop in flops[first][position:] if clock_gate(flop)), None)
        if gated is None:
            raise SystemExit(f"break: no gated flop on chain {first} past position {position}")
        gate = clock_gate(gated)
        text = set_pin_text(text, gate.name, "SE", "1'b0")
        print(f"break: scan enable of clock gate {gate.name}, which clocks {gated.name} on chain {first}, tied low")

    pathlib.Path(arguments.out).write_text(text)
    print(f"break: wrote {arguments.out}")


if __name__ == "__main__":
    main()
