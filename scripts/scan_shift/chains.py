#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cell_models import Library, SUFFIX  # noqa: E402
from netlist import Netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def base(cell):
    match = SUFFIX.match(cell)
    return match.group("base") if match else cell


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.aliases = {left: right for left, right in netlist.assigns}
        self.drivers = {}
        for instance in netlist.instances:
            for pin in library.outputs(instance.cell):
                for bit in instance.pins.get(pin, []):
                    if bit in self.drivers:
                        raise SystemExit(f"chains: net {bit} has two drivers")
                    self.drivers[bit] = (instance, pin)
        self.inputs = {bit for name, kind in netlist.ports.items() if kind == "input"
                       for bit in netlist.port_bits(name)}

    def source(self, net):
        """Follow assigns to the net that is really driven."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def back_through_buffers(self, net):
        """Walk back through buffers and inverters; return the net reached and the inversions."""
        inversions = 0
        net = self.source(net)
        while net in self.drivers:
            instance, pin = self.drivers[net]
            kind = base(instance.cell)
            if BUFFER.match(kind):
                pass
            elif INVERTER.match(kind):
                inversions += 1
            else:
                break
            net = self.source(instance.pins["A"][0])
        return net, inversions

    def chain(self, index):
        """Trace chain index back from its scan output; return flops, inversions, start and faults."""
        flops = []
        faults = []
        inversions = 0
        seen = set()
        net = f"scan_out[{index}]"
        while True:
            net, passed = self.back_through_buffers(net)
            inversions += passed
            if net in self.inputs or net not in self.drivers:
                break
            instance, pin = self.drivers[net]
            if not SCAN_FLOP.match(base(instance.cell)) or pin not in ("Q", "QN"):
                faults.append(f"chain {index} passes through {instance.cell} {instance.name} pin {pin}")
                break
            if instance.name in seen:
                faults.append(f"chain {index} loops at {instance.name}")
                break
            seen.add(instance.name)
            flops.append(instance)
            if pin == "QN":
                inversions += 1
            net = instance.pins["SI"][0]
        start = net
        if start != f"scan_in[{index}]":
            undriven = start not in self.inputs and start not in self.drivers
            where = f"the undriven net {start}" if undriven else start
            faults.append(f"chain {index} starts at {where}, not scan_in[{index}]")
        flops.reverse()
        return flops, inversions, start, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    parser.add_argument("--list", help="flops of every chain, in shift order")
    parser.add_argument("--extra", type=int, default=64, help="bits past two lengths of the longest chain")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    library = Library(arguments.kit, arguments.models)
    design = Design(netlist, library)
    print(f"chains: {arguments.netlist}: {len(netlist.instances)} instances")

    # Trace one chain per scan output
    count = len(netlist.port_bits("scan_out"))
    if count != len(netlist.port_bits("scan_in")):
        raise SystemExit("chains: scan_in and scan_out differ in width")
    faults = []
    lengths = []
    inverts = []
    members = {}
    listing = []
    for index in range(count):
        flops, inversions, start, chain_faults = design.chain(index)
        faults += chain_faults
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        for flop in flops:
            members.setdefault(flop.name, []).append(index)
        listing += [f"{index} {position} {flop.name}" for position, flop in enumerate(flops)]
        polarity = "inverted" if inversions % 2 else "true"
        print(f"chains: chain {index:2d} from {start}: {len(flops)} flops, {inversions} inversions, {polarity}")

    # Check that every flop is on exactly one chain. Spare flops join none:
    # their scan input and enable must be tied to their cluster's tie net
    sequential = [instance for instance in netlist.instances if SEQUENTIAL.match(base(instance.cell))]
    spares = [instance for instance in sequential if instance.name.startswith("spare_")]
    sequential = [instance for instance in sequential if not instance.name.startswith("spare_")]
    for instance in spares:
        if instance.name in members:
            faults.append(f"spare flop {instance.name} is on chain {members[instance.name][0]}")
        for pin in ("SI", "SE"):
            net = instance.pins.get(pin, [None])[0]
            if not net or not net.endswith("_low") or not instance.name.startswith(net[:-len("_low")]):
                faults.append(f"spare flop {instance.name} takes {pin} from {net}, not from its cluster's tie net")
    missing = [instance.name for instance in sequential if instance.name not in members]
    shared = [name for name, chains in members.items() if len(chains) > 1]
    for name in missing[:10]:
        faults.append(f"flop {name} is on no chain")
    if len(missing) > 10:
        faults.append(f"{len(missing) - 10} more flops are on no chain")
    for name in shared[:10]:
        faults.append(f"flop {name} is on several chains")

    # Check that scan_en reaches every flop through buffers only
    enables = 0
    for instance in sequential:
        if "SE" not in instance.pins:
            continue
        net, inversions = design.back_through_buffers(instance.pins["SE"][0])
        if net != "scan_en" or inversions % 2:
            faults.append(f"flop {instance.name} takes SE from {net} with {inversions} inversions, not scan_en")
        else:
            enables += 1

    print(f"chains: {len(sequential)} flops, {sum(lengths)} on chains, {enables} enabled by scan_en,"
          f" lengths {min(lengths)} to {max(lengths)}; {len(spares)} spare flops outside the chains")

    # Write the testbench settings
    cycles = 2 * max(lengths) + arguments.extra
    header = [
        f"localparam integer CHAINS = {count};",
        f"localparam integer CYCLES = {cycles};",
        f"localparam integer FAULTS = {len(faults)};",
        "",
        "function automatic integer chain_length(input integer chain);",
        "  case (chain)",
        *[f"    {index}: chain_length = {length};" for index, length in enumerate(lengths)],
        "    default: chain_length = 0;",
        "  endcase",
        "endfunction",
        "",
        "function automatic reg chain_inverts(input integer chain);",
        "  case (chain)",
        *[f"    {index}: chain_inverts = 1'b{invert};" for index, invert in enumerate(inverts)],
        "    default: chain_inverts = 1'b0;",
        "  endcase",
        "endfunction",
    ]
    pathlib.Path(arguments.header).write_text("\n".join(header) + "\n")
    if arguments.list:
        pathlib.Path(arguments.list).write_text("\n".join(listing) + "\n")

    for fault in faults:
        print(f"chains: FAIL {fault}")
    if faults:
        print(f"chains: FAIL {len(faults)} faults in the netlist's chains")
        sys.exit(1)
    print("chains: structure ok")


if __name__ == "__main__":
    main()
