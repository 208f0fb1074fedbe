#!/usr/bin/env python3
"""ECO netlist changes outside the changed registers' cones"""

import argparse
import collections
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]|\S")
REPEATER = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_PINS = {"SE", "SI"}
KINDS = {"data", "enable", "new"}


class CheckError(Exception):
    pass


def say(message):
    print(f"eco_cone_check: {message}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return instance.split("$", 1)[0]


def unit_of(instance):
    name = instance.split("$", 1)[0]
    return name.split(".", 1)[0] if "." in name else None


# Read masters and their pin directions from LEF

class Master:
    def __init__(self, name, block):
        self.name = name
        self.block = block
        self.pins = {}
        self.clock_pins = set()

    def kind(self):
        if self.block:
            return "macro"
        if not any(direction != "inout" for direction in self.pins.values()):
            return "physical"
        if self.clock_pins:
            return "gate" if self.name.startswith("ICG") else "register"
        return "logic"


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = Master(words[1], False)
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                master.block = words[1] == "BLOCK"
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master.pins.setdefault(pin, "inout")
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                master.pins[pin] = words[1].lower()
            elif words[0] == "USE" and pin is not None and len(words) > 1:
                use = words[1].upper()
                if use == "CLOCK":
                    master.clock_pins.add(pin)
                elif use in ("POWER", "GROUND"):
                    del master.pins[pin]
                    pin = None
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    if not masters:
        raise CheckError("no MACRO in the LEF files")
    return masters


# Read a flat gate-level netlist

class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.cells = {}
        self.physical = collections.Counter()
        self.ports = {}
        self.vectors = {}
        self.alias = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read()
        self.connect()

    def fail(self, message):
        raise CheckError(f"{self.path}: {message}")

    def read(self):
        try:
            text = open(self.path).read()
        except OSError as error:
            self.fail(f"can't read: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        if tokens.count("module") != 1 or "endmodule" not in tokens:
            self.fail("expected exactly one module")
        position = tokens.index("module")
        end = len(tokens) - 1 - tokens[::-1].index("endmodule")
        position = tokens.index(";", position) + 1
        while position < end:
            semicolon = tokens.index(";", position)
            self.statement(tokens[position:semicolon])
            position = semicolon + 1
        if not self.cells:
            self.fail("no cell instances")
        if not self.ports:
            self.fail("no port declarations")

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            self.declaration(words)
        elif head == "assign":
            if "=" not in words:
                self.fail(f"unreadable assign {' '.join(words)}")
            split = words.index("=")
            left = self.expression(words[1:split])
            right = self.expression(words[split + 1:])
            if len(left) != len(right):
                self.fail(f"assign of unequal widths: {' '.join(words)}")
            for target, source in zip(left, right):
                self.alias[target] = source
        elif len(words) == 4 and words[2:] == ["(", ")"]:
            self.add_cell(head, plain(words[1]), {})
        elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
            self.add_cell(head, plain(words[1]), self.connections(words[3:-1], words[1]))
        else:
            self.fail(f"unreadable statement {' '.join(words[:12])}")

    def declaration(self, words):
        width = None
        rest = words[1:]
        if rest and rest[0] == "[":
            if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                self.fail(f"unreadable range in {' '.join(words[:8])}")
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            name = plain(name)
            if width:
                self.vectors[name] = width
            if words[0] != "wire":
                for bit in self.bits(name, width):
                    self.ports[bit] = words[0]

    @staticmethod
    def bits(name, width):
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, words):
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                self.fail(f"unreadable concatenation {' '.join(words[:8])}")
            nets = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    nets.extend(self.expression(part))
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(word, 0)
                part.append(word)
            nets.extend(self.expression(part))
            return nets
        if len(words) == 1 and "'" in words[0]:
            value = words[0].split("'", 1)[1][1:]
            if set(value) - {"0", "1", "_"} or len(value.replace("_", "")) != 1:
                self.fail(f"unsupported constant {words[0]}")
            return [f"<const{value.replace('_', '')}>"]
        name = plain(words[0])
        if len(words) == 1:
            return self.bits(name, self.vectors.get(name))
        if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
            return [f"{name}[{words[2]}]"]
        self.fail(f"unsupported net expression {' '.join(words[:8])}")

    def connections(self, words, instance):
        pins = {}
        position = 0
        while position < len(words):
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or position + 2 >= len(words) or words[position + 2] != "(":
                self.fail(f"unreadable pins of {instance}")
            pin = words[position + 1]
            depth = 0
            close = position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[close], 0)
                if depth == 0:
                    break
                close += 1
                if close >= len(words):
                    self.fail(f"unbalanced pins of {instance}")
            nets = self.expression(words[position + 3:close])
            if len(nets) == 1 and not words[position + 3] == "{":
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            position = close + 1
        return pins

    def add_cell(self, master, name, pins):
        if name in self.cells:
            self.fail(f"instance {name} appears twice")
        if master not in self.masters:
            self.fail(f"master {master} of {name} is in no LEF file")
        if self.masters[master].kind() == "physical":
            if pins:
                self.fail(f"physical cell {name} ({master}) has connections")
            self.physical[master] += 1
            return
        for pin in pins:
            if pin not in self.masters[master].pins:
                self.fail(f"{name} ({master}) has no pin {pin}")
        self.cells[name] = (master, pins)

    def net(self, name):
        seen = set()
        while name in self.alias:
            if name in seen:
                self.fail(f"assign loop at {name}")
            seen.add(name)
            name = self.alias[name]
        return name

    def connect(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[self.net(name)] = ("<port>", name)
            elif direction == "output":
                self.loads[self.net(name)].append(("<port>", name))
            else:
                self.fail(f"inout port {name} is not supported")
        for name, (master, pins) in self.cells.items():
            directions = self.masters[master].pins
            for pin, net in list(pins.items()):
                net = self.net(net)
                pins[pin] = net
                if directions[pin] == "output":
                    if net in self.driver:
                        self.fail(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                elif directions[pin] == "input":
                    self.loads[net].append((name, pin))
                else:
                    self.fail(f"inout pin {name}/{pin} is not supported")

    def kind(self, name):
        return self.masters[self.cells[name][0]].kind()

    def inputs(self, name):
        master, pins = self.cells[name]
        directions = self.masters[master].pins
        return [(pin, net) for pin, net in pins.items() if directions[pin] == "input"]

    def outputs(self, name):
        master, pins = self.cells[name]
        directions = self.masters[master].pins
        return [(pin, net) for pin, net in pins.items() if directions[pin] == "output"]

    def is_repeater(self, name):
        return self.kind(name) == "logic" and REPEATER.match(self.cells[name][0]) and len(self.inputs(name)) == 1

    def source(self, net):
        if net.startswith("<const"):
            return net
        driver = self.driver.get(net)
        if driver is None:
            return "<undriven>"
        if driver[0] == "<port>":
            return f"<port {driver[1]}>"
        tie = TIE.match(self.cells[driver[0]][0])
        if tie:
            return "<const1>" if tie.group(1) == "HI" else "<const0>"
        return f"{driver[0]}/{driver[1]}"

    def through_repeaters(self, net):
        passed = []
        inverted = False
        while True:
            driver = self.driver.get(net)
            if not driver or driver[0] == "<port>" or not self.is_repeater(driver[0]) or len(passed) > 256:
                return (self.source(net), inverted), passed
            passed.append(driver[0])
            inverted ^= bool(INVERTER.match(self.cells[driver[0]][0]))
            net = self.inputs(driver[0])[0][1]


# Read the changed register list

class Entry:
    def __init__(self, pattern, kind, reason, line):
        self.pattern = pattern
        self.kind = kind
        self.reason = reason
        self.line = line
        self.ranges = []
        expression = ""
        for part in re.split(r"(\[\*\]|\[\d+:\d+\])", pattern):
            if part == "[*]":
                expression += r"\[\d+\]"
            elif re.fullmatch(r"\[\d+:\d+\]", part):
                low, high = sorted(int(value) for value in part[1:-1].split(":"))
                self.ranges.append((low, high))
                expression += r"\[(\d+)\]"
            else:
                expression += re.escape(part)
        self.regex = re.compile(expression + "$")
        self.matched = []

    def matches(self, name):
        found = self.regex.match(name)
        if not found:
            return False
        return all(low <= int(value) <= high for value, (low, high) in zip(found.groups(), self.ranges))


def read_registers(path):
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split(None, 2)
        if len(words) < 3 or words[1] not in KINDS:
            raise CheckError(f"{path}:{number}: expected a pattern, a kind ({', '.join(sorted(KINDS))}) and a reason")
        entries.append(Entry(words[0], words[1], words[2], number))
    if not entries:
        raise CheckError(f"{path}: no register listed")
    return entries


# Trace the cones of the changed registers in one netlist

class Region:
    def __init__(self, netlist, entries, label):
        self.netlist = netlist
        self.registers = {}
        self.gates = set()
        self.cells = set()
        self.nets = set()
        self.buffers = set()
        self.match(entries, label)
        self.trace()

    def match(self, entries, label):
        for name in self.netlist.cells:
            if self.netlist.kind(name) != "register":
                continue
            register = register_name(name)
            for entry in entries:
                if entry.matches(register):
                    if name in self.registers and self.registers[name].kind != entry.kind:
                        raise CheckError(f"{label}: register {register} is listed on lines {self.registers[name].line} and {entry.line}")
                    self.registers[name] = entry
                    entry.matched.append(name)

    def gate_of(self, name):
        netlist = self.netlist
        clock_pin = sorted(netlist.masters[netlist.cells[name][0]].clock_pins)[0]
        net = netlist.cells[name][1].get(clock_pin)
        for _ in range(64):
            driver = netlist.driver.get(net)
            if not driver or driver[0] == "<port>":
                return None
            if netlist.kind(driver[0]) == "gate":
                return driver[0]
            if not netlist.is_repeater(driver[0]):
                return None
            net = netlist.inputs(driver[0])[0][1]
        return None

    def data_pins(self, name):
        master = self.netlist.masters[self.netlist.cells[name][0]]
        return [(pin, net) for pin, net in self.netlist.inputs(name)
                if pin not in master.clock_pins and pin not in SCAN_PINS]

    def trace(self):
        netlist = self.netlist
        starts = []
        for name, entry in self.registers.items():
            if entry.kind in ("data", "new"):
                starts.extend(net for _, net in self.data_pins(name))
            if entry.kind in ("enable", "new"):
                gate = self.gate_of(name)
                if gate is None and entry.kind == "enable":
                    raise CheckError(f"{netlist.path}: {register_name(name)} (line {entry.line}) is listed for its clock gate and has none")
                if gate:
                    self.gates.add(gate)
        for gate in self.gates:
            starts.extend(net for _, net in self.data_pins(gate))

        # Walk back through logic to registers, gates, macros and ports
        queue = list(starts)
        while queue:
            net = queue.pop()
            if net in self.nets:
                continue
            self.nets.add(net)
            driver = netlist.driver.get(net)
            if not driver or driver[0] == "<port>" or netlist.kind(driver[0]) != "logic":
                continue
            self.cells.add(driver[0])
            queue.extend(net for _, net in netlist.inputs(driver[0]))

        # Take in buffers and inverters that repair hung on a cone net or on
        # a new register's output, and the ones behind them
        new = [name for name, entry in self.registers.items() if entry.kind == "new"]
        self.new = set(new)
        nets = list(self.nets) + [net for name in new for _, net in netlist.outputs(name)]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for load, _ in netlist.loads.get(net, ()):
                if load != "<port>" and load not in self.buffers and netlist.is_repeater(load):
                    self.buffers.add(load)
                    for _, output in netlist.outputs(load):
                        if output not in seen:
                            seen.add(output)
                            nets.append(output)

        # Take in buffers and inverters that serve only a new register's
        # scan and clock pins
        nets = [net for name in new for pin, net in netlist.inputs(name) if (pin, net) not in self.data_pins(name)]
        while nets:
            net = nets.pop()
            driver = netlist.driver.get(net)
            if not driver or driver[0] == "<port>" or driver[0] in self.buffers or not netlist.is_repeater(driver[0]):
                continue
            if all(load != "<port>" and self.holds(load) for load, _ in netlist.loads.get(net, ())):
                self.buffers.add(driver[0])
                nets.append(netlist.inputs(driver[0])[0][1])

    def net_kind(self, source):
        root = source.split("/")[0]
        return "a cone net" if root in self.cells or root in self.registers else "a cone's input net"

    def holds(self, name):
        return name in self.registers or name in self.gates or name in self.cells or name in self.buffers

    def holds_pin(self, name, pin):
        if name in self.cells or name in self.buffers:
            return True
        if name in self.gates:
            return pin in dict(self.data_pins(name))
        entry = self.registers.get(name)
        if entry is None:
            return False
        return entry.kind == "new" or (entry.kind == "data" and pin in dict(self.data_pins(name)))


# Find the clock and scan enable trees: repeaters and clock gates from the port

def tree(netlist, port):
    cells = set()
    start = netlist.net(port)
    queue = [start]
    seen = {start}
    while queue:
        net = queue.pop()
        for load, pin in netlist.loads.get(net, ()):
            if load == "<port>" or load in cells:
                continue
            kind = netlist.kind(load)
            through_gate = kind == "gate" and pin in netlist.masters[netlist.cells[load][0]].clock_pins
            if not through_gate and not netlist.is_repeater(load):
                continue
            cells.add(load)
            for _, output in netlist.outputs(load):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return cells


# Name the units that a cell serves, from the endpoints of its fan-out

def served_units(netlist, name, limit=20000):
    if unit_of(name):
        return collections.Counter([unit_of(name)])
    units = collections.Counter()
    queue = [net for _, net in netlist.outputs(name)]
    seen = set(queue)
    visited = 0
    while queue and visited < limit:
        net = queue.pop()
        for load, _ in netlist.loads.get(net, ()):
            if load == "<port>":
                units["ports"] += 1
                continue
            if unit_of(load) and netlist.kind(load) != "logic":
                units[unit_of(load)] += 1
                continue
            visited += 1
            for _, output in netlist.outputs(load):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return units


def unit_label(units):
    if not units:
        return "(drives nothing)"
    names = sorted(units)
    if len(names) == 1:
        return names[0]
    return "+".join(names) if len(names) <= 3 else f"{len(names)} units"


# Compare the two netlists by instance name and connectivity

def differences(start, eco):
    found = []
    for name in sorted(set(eco.cells) - set(start.cells)):
        found.append(("added", name, None, eco.cells[name][0]))
    for name in sorted(set(start.cells) - set(eco.cells)):
        found.append(("removed", name, None, start.cells[name][0]))
    for name in sorted(set(start.cells) & set(eco.cells)):
        start_master, start_pins = start.cells[name]
        eco_master, eco_pins = eco.cells[name]
        if start_master != eco_master:
            found.append(("master", name, None, f"{start_master} -> {eco_master}"))
        for pin in sorted(set(start_pins) | set(eco_pins)):
            output = eco.masters[eco_master].pins.get(pin) == "output" or start.masters[start_master].pins.get(pin) == "output"
            if output:
                used_before = pin in start_pins and bool(start.loads.get(start_pins[pin]))
                used_after = pin in eco_pins and bool(eco.loads.get(eco_pins[pin]))
                if used_before != used_after:
                    found.append(("pin", name, pin, "output " + ("no longer used" if used_before else "used now")))
                continue
            before = start.source(start_pins[pin]) if pin in start_pins else "<open>"
            after = eco.source(eco_pins[pin]) if pin in eco_pins else "<open>"
            if before != after:
                found.append(("pin", name, pin, f"{before} -> {after}"))
    if set(start.ports) != set(eco.ports):
        changed = sorted(set(start.ports) ^ set(eco.ports))
        raise CheckError(f"the ports differ, such as {changed[0]}")
    for port, direction in sorted(start.ports.items()):
        if direction != "output":
            continue
        before = start.source(start.net(port))
        after = eco.source(eco.net(port))
        if before != after:
            found.append(("pin", "<port>", port, f"{before} -> {after}"))
    return found


def logical_source(netlist, name, pin):
    net = netlist.cells[name][1].get(pin)
    if net is None:
        return ("<open>", False), []
    return netlist.through_repeaters(net)


def classify(change, start, eco, start_region, eco_region):
    kind, name, pin, _ = change
    if kind == "removed":
        return "cone of the start netlist" if start_region.holds(name) else None
    if name == "<port>":
        return None
    if kind in ("added", "master"):
        if name in eco_region.cells or name in eco_region.registers or name in eco_region.gates:
            return "cone"
        if name in eco_region.buffers:
            root = eco.through_repeaters(eco.inputs(name)[0][1])[0][0]
            return "buffer on " + eco_region.net_kind(root)
        return None
    if eco_region.holds_pin(name, pin):
        return "cone"

    # A load moved behind repeaters of a cone net keeps its signal
    before, before_passed = logical_source(start, name, pin)
    after, after_passed = logical_source(eco, name, pin)
    if before == after:
        new = [cell for cell in after_passed if cell not in start.cells]
        gone = [cell for cell in before_passed if cell not in eco.cells]
        if all(cell in eco_region.buffers for cell in new) and all(start_region.holds(cell) for cell in gone):
            return "load behind a buffer on " + eco_region.net_kind(after[0])

    # A chain neighbour of a new register takes its scan output
    if pin == "SI" and after[0].split("/")[0] in eco_region.new:
        return "scan chain joined to a new register"
    return None


def category(change, start, eco, trees):
    kind, name, pin, _ = change
    if name == "<port>":
        return "output port"
    netlist = start if kind == "removed" else eco
    if name in trees:
        return trees[name]
    if TIE.match(netlist.cells[name][0]):
        return "tie cell"
    cell_kind = netlist.kind(name)
    if kind == "pin":
        if pin in netlist.masters[netlist.cells[name][0]].clock_pins:
            return "clock pin"
        if pin == "SI":
            return "scan input"
        if pin == "SE":
            return "scan enable"
        if pin in start.cells[name][1] and pin in eco.cells[name][1] and \
                logical_source(start, name, pin)[0] == logical_source(eco, name, pin)[0]:
            return "rebuffered"
        return "rewired"
    if cell_kind != "logic":
        return {"gate": "clock gate"}.get(cell_kind, cell_kind)
    return "buffer/inverter" if netlist.is_repeater(name) else "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--eco", required=True, help="netlist of the ECO database")
    parser.add_argument("--registers", required=True, help="list of the registers that the change alters")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, repeated")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--list", type=int, default=10, help="differences listed in full for each unit")
    parser.add_argument("--details", help="file to write every difference outside the cones to, tab-separated")
    args = parser.parse_args()
    began = time.time()

    try:
        say(f"reading {len(args.lef)} LEF files")
        masters = read_lef(args.lef)
        entries = read_registers(args.registers)
        say(f"{len(entries)} register patterns in {args.registers}")
        say(f"reading {args.start}")
        start = Netlist(args.start, masters)
        say(f"{len(start.cells)} cells, {sum(start.physical.values())} physical cells set aside")
        say(f"reading {args.eco}")
        eco = Netlist(args.eco, masters)
        say(f"{len(eco.cells)} cells, {sum(eco.physical.values())} physical cells set aside")

        # Trace the cones in both netlists and refuse a pattern that names no register
        eco_region = Region(eco, entries, args.eco)
        start_region = Region(start, [Entry(entry.pattern, entry.kind, entry.reason, entry.line) for entry in entries], args.start)
        unmatched = [entry for entry in entries if not entry.matched]
        for entry in unmatched:
            say(f"line {entry.line}: {entry.pattern} matches no register of the ECO netlist")
        if unmatched:
            raise CheckError(f"{len(unmatched)} patterns match no register")
        missing = [name for name, entry in eco_region.registers.items() if entry.kind != "new" and name not in start.cells]
        if missing:
            raise CheckError(f"{len(missing)} registers listed as changed are not in the start netlist, such as {register_name(missing[0])}")
        surplus = [name for name, entry in eco_region.registers.items() if entry.kind == "new" and name in start.cells]
        if surplus:
            raise CheckError(f"{len(surplus)} registers listed as new are in the start netlist, such as {register_name(surplus[0])}")
        kinds = collections.Counter(entry.kind for entry in eco_region.registers.values())
        say(f"{len(eco_region.registers)} changed registers ({', '.join(f'{kinds[kind]} {kind}' for kind in sorted(kinds))}), "
            f"{len(eco_region.gates)} clock gates")
        for label, region in (("ECO", eco_region), ("start", start_region)):
            say(f"{label} cones: {len(region.cells)} cells, {len(region.nets)} nets, "
                f"{len(region.buffers - region.cells)} more buffers and inverters on their nets")

        # Compare by name and connectivity
        changes = differences(start, eco)
        say(f"{len(changes)} differences between the netlists")
        trees = {}
        for netlist in (start, eco):
            trees.update((name, "clock tree") for name in tree(netlist, args.clock))
            trees.update((name, "scan enable tree") for name in tree(netlist, args.scan_enable))
    except CheckError as error:
        say(f"error: {error}")
        print("eco_cone_check: FAIL, the check could not run")
        return 2

    inside = collections.Counter()
    outside = collections.defaultdict(list)
    for change in changes:
        reason = classify(change, start, eco, start_region, eco_region)
        if reason:
            inside[(change[0], reason)] += 1
            continue
        netlist = start if change[0] == "removed" else eco
        what = category(change, start, eco, trees)
        if change[1] == "<port>":
            units = collections.Counter(["ports"])
        elif change[1] in trees:
            units = collections.Counter([f"({what})"])
        else:
            units = served_units(netlist, change[1])
        outside[unit_label(units)].append((change, what, units))

    # Report
    say("inside the cones:")
    for (kind, reason), count in sorted(inside.items()):
        say(f"  {count:6d}  {kind:8s} {reason}")
    total = sum(len(items) for items in outside.values())
    if outside:
        say("outside the cones, by unit that the cells serve:")
        say(f"  {'unit':32s} {'added':>6s} {'removed':>8s} {'master':>7s} {'pins':>6s}")
        for unit in sorted(outside):
            counts = collections.Counter(change[0] for change, _, _ in outside[unit])
            say(f"  {unit:32s} {counts['added']:6d} {counts['removed']:8d} {counts['master']:7d} {counts['pin']:6d}")
        say("outside the cones, by kind:")
        kinds = collections.Counter((change[0], what) for items in outside.values() for change, what, _ in items)
        for (kind, what), count in sorted(kinds.items()):
            say(f"  {count:6d}  {kind:8s} {what}")
        for unit in sorted(outside):
            items = outside[unit]
            say(f"outside the cones in {unit}: {len(items)}")
            for (kind, name, pin, detail), what, units in items[:args.list]:
                where = f"{name}/{pin}" if pin else name
                say(f"  {kind:8s} {what:16s} {where}  {detail}")
            if len(items) > args.list:
                say(f"  ... {len(items) - args.list} more")
    if args.details:
        with open(args.details, "w") as out:
            out.write("unit\tchange\tkind\tinstance\tpin\tdetail\tserves\n")
            for unit in sorted(outside):
                for (kind, name, pin, detail), what, units in outside[unit]:
                    served = ",".join(f"{key}:{value}" for key, value in units.most_common())
                    out.write(f"{unit}\t{kind}\t{what}\t{name}\t{pin or ''}\t{detail}\t{served}\n")
        say(f"every difference outside the cones written to {args.details}")
    seconds = time.time() - began
    if total:
        print(f"eco_cone_check: FAIL {total} of {len(changes)} differences lie outside the cones of "
              f"{len(eco_region.registers)} changed registers [{seconds:.0f} s]")
        return 1
    print(f"eco_cone_check: PASS all {len(changes)} differences lie inside the cones of "
          f"{len(eco_region.registers)} changed registers [{seconds:.0f} s]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
