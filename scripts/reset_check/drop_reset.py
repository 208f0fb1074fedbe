#!/usr/bin/env python3
# Netlist copy with one output flop out of reset, for the reset check's own test

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scan_shift"))
from cell_models import Library  # noqa: E402
from chains import Design, SCAN_FLOP, base  # noqa: E402
from netlist import Netlist, pin_text, set_pin_text  # noqa: E402

PORTS = ("rsp0_valid", "rsp1_valid", "push0_valid", "push1_valid", "ing0_ready", "ing1_ready",
         "push0_first", "push1_first")


def from_reset(design, net, depth=8):
    """Whether a net is the reset pin, seen through buffers, inverters and flops."""
    for _ in range(depth):
        net, _ = design.back_through_buffers(net)
        if net == "rst_n":
            return True
        if net not in design.drivers:
            return False
        instance, pin = design.drivers[net]
        if not SCAN_FLOP.match(base(instance.cell)):
            return False
        net = instance.pins["D"][0]
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    design = Design(netlist, Library(arguments.kit, arguments.models))
    text = pathlib.Path(arguments.netlist).read_text()

    # Find the first output flop whose data is an AND of a reset term and the next state
    for port in PORTS:
        net, _ = design.back_through_buffers(port)
        flop, pin = design.drivers.get(net, (None, None))
        if flop is None or not SCAN_FLOP.match(base(flop.cell)):
            continue
        gate, _ = design.drivers.get(flop.pins["D"][0], (None, None))
        if gate is None or not base(gate.cell).startswith("AND2"):
            continue
        terms = {input_pin: from_reset(design, gate.pins[input_pin][0]) for input_pin in ("A", "B")}
        if sorted(terms.values()) != [False, True]:
            continue
        kept = next(input_pin for input_pin, reset in terms.items() if not reset)
        text = set_pin_text(text, flop.name, "D", pin_text(text, gate.name, kept))
        print(f"drop: {port} flop {flop.name} takes {gate.name}.{kept} and loses the reset term of {gate.cell}")
        break
    else:
        raise SystemExit("drop: no output flop with a plain reset AND found")

    pathlib.Path(arguments.out).write_text(text)
    print(f"drop: wrote {arguments.out}")


if __name__ == "__main__":
    main()
