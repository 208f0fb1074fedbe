#!/usr/bin/env python3
"""Metal-only patch on spare cells"""
import argparse
import collections
import gzip
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cone_check import CheckError, Netlist, read_lef, read_registers, register_name  # noqa: E402

RANDOM_WIDTH = 16384
FANOUT = 6
# Estimated wire capacitance, fF per um of the nets' spanning tree, and the
# share of a driver's Liberty max_capacitance that a net may load it with
# once the patch has joined it
WIRE_CAP = 0.15
LOAD_SHARE = 0.6
PIN_CAP = 1.0
EXTRA = []
WIDTH = RANDOM_WIDTH
MASK = (1 << WIDTH) - 1
SPARE = re.compile(r"^spare_([a-z0-9]+)_(\d+)_(\w+)$")


def say(message):
    print(f"meco-patch: {message}", flush=True)


# Combinational functions of the kit's cells, from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            text = opener(path, "rt").read()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error}")
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]", block):
                continue
            outputs = {}
            for pin, body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                if not re.search(r"direction\s*:\s*\"?output", body):
                    continue
                match = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", body)
                if match:
                    outputs[pin] = match.group(1)
            if outputs:
                functions[name] = {pin: compile_function(expression) for pin, expression in outputs.items()}
    if not functions:
        raise CheckError("no cell functions in the Liberty files")
    return functions


# Input pin capacitance and output max_capacitance of every cell, in the
# Liberty files' unit (fF for the kit)
def read_electrical(paths):
    electrical = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            text = opener(path, "rt").read()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error}")
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            pins = electrical.setdefault(name, {})
            for pin, body in re.findall(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                if not direction:
                    continue
                key = "max_capacitance" if direction.group(1) == "output" else "capacitance"
                value = re.search(r"\n\s*" + key + r"\s*:\s*([0-9.eE+-]+)", body)
                if value:
                    pins[pin] = (direction.group(1), float(value.group(1)))
    if not electrical:
        raise CheckError("no cell pins in the Liberty files")
    return electrical


# Length of the rectilinear spanning tree over points, um
def tree_length(points):
    points = list(points)
    if len(points) < 2:
        return 0.0
    far = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
           for index in range(1, len(points))}
    total = 0.0
    while far:
        index = min(far, key=far.get)
        total += far.pop(index)
        x, y = points[index]
        for other in far:
            far[other] = min(far[other], abs(points[other][0] - x) + abs(points[other][1] - y))
    return total


def compile_function(expression):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    code = compile(f"({text}) & MASK", expression, "eval")
    return names, code, expression


def stable_random(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    value = random.Random(seed).getrandbits(RANDOM_WIDTH)
    for index, pattern in enumerate(EXTRA):
        bit = pattern.get(key)
        if bit is None:
            bit = hashlib.sha256(f"{key} {index}".encode()).digest()[0] & 1
        value |= bit << (RANDOM_WIDTH + index)
    return value


# Add counterexamples of the proofs as simulation patterns
def add_patterns(patterns):
    global WIDTH, MASK
    EXTRA.extend(patterns)
    WIDTH = RANDOM_WIDTH + len(EXTRA)
    MASK = (1 << WIDTH) - 1


# Values of nets under random register states, inputs and macro outputs
class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def source_value(self, name, pin):
        master = self.netlist.cells[name][0]
        kind = self.netlist.masters[master].kind()
        key = leaf_key(self.netlist, name, pin)
        if key is None:
            return None
        state = stable_random(key)
        return ~state & MASK if pin == "QN" else state

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("<const"):
                self.values[current] = MASK if current == "<const1>" else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "<port>":
                self.values[current] = stable_random("port " + pin)
                stack.pop()
                continue
            fixed = self.source_value(name, pin)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            if master not in self.functions or pin not in self.functions[master]:
                raise CheckError(f"no function for {master}/{pin} of {name}")
            inputs, code, _ = self.functions[master][pin]
            missing = [pins[input_pin] for input_pin in inputs
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK}
            for input_pin in inputs:
                scope[input_pin] = self.values[pins[input_pin]] if input_pin in pins else 0
            self.values[current] = eval(code, scope)
            stack.pop()
        return self.values[net]


def leaf_key(netlist, name, pin):
    kind = netlist.masters[netlist.cells[name][0]].kind()
    if kind == "register":
        return "register " + register_name(name)
    if kind in ("macro", "gate"):
        return f"output {name}/{pin}"
    return None


def informative(value):
    ones = bin(value).count("1")
    return 8 <= ones <= WIDTH - 8


# Cell places from the DEF
def read_places(path):
    places = {}
    masters = {}
    # A repair or hold buffer carries "+ SOURCE TIMING" ahead of its place
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                masters[name] = match.group(2)
    if not places:
        raise CheckError(f"no placed component in {path}")
    return places, masters


# Spare masters that give a patch cell's function, with the cell's pins
# mapped onto theirs and their other inputs left tied low
def substitutes(functions, master, spare_masters):
    if master not in functions or len(functions[master]) != 1:
        raise CheckError(f"patch cell master {master} has no single output function")
    (output, (inputs, code, _)), = functions[master].items()
    count = len(inputs)
    width = 1 << count
    full = (1 << width) - 1
    patterns = {}
    for index, pin in enumerate(inputs):
        value = 0
        for row in range(width):
            if row >> index & 1:
                value |= 1 << row
        patterns[pin] = value
    wanted = eval(code, dict(patterns, MASK=full))
    found = []
    for spare_master in spare_masters:
        if spare_master not in functions or len(functions[spare_master]) != 1:
            continue
        (spare_output, (spare_inputs, spare_code, _)), = functions[spare_master].items()
        if len(spare_inputs) < count:
            continue
        for chosen in itertools.permutations(spare_inputs, count):
            scope = {pin: 0 for pin in spare_inputs}
            scope.update({spare_pin: patterns[pin] for pin, spare_pin in zip(inputs, chosen)})
            scope["MASK"] = full
            if eval(spare_code, scope) == wanted:
                mapping = dict(zip(inputs, chosen))
                mapping[output] = spare_output
                found.append((spare_master, mapping))
                break
    found.sort(key=lambda entry: entry[0] != master)
    if not found:
        raise CheckError(f"no spare master gives the function of {master}")
    return found


# Liberty expressions in SMT-LIB form
def smt_expression(expression, operand):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def product():
        terms = [unary()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {expression}")
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return operand(token)

    result = either()
    if position != len(tokens):
        raise CheckError(f"unreadable function {expression}")
    return result


# Proofs by the SMT solver: each listed register's D in the patched netlist
# against the patch built on the start netlist's nets
class Prover:
    def __init__(self, start, patched, functions):
        self.start = start
        self.patched = patched
        self.functions = functions

    def prove(self, registers, patched_registers, cuts, constants):
        lines = ["(set-option :produce-models true)"]
        names = {}
        leaves = {}
        defined = set()

        def leaf(key):
            if key not in leaves:
                leaves[key] = f"l{len(leaves)}"
                lines.append(f"(declare-const {leaves[key]} Bool)")
            return leaves[key]

        def define(netlist, tag, net, cut_map):
            # Define a net and everything below it, deepest first
            stack = [(net, False)]
            while stack:
                current, ready = stack.pop()
                symbol = f"{tag}{names.setdefault((tag, current), len(names))}"
                if symbol in defined:
                    continue
                if cut_map is not None and current in cut_map:
                    target = cut_map[current]
                    define(self.start, "s", target, None)
                    lines.append(f"(define-fun {symbol} () Bool s{names[('s', target)]})")
                    defined.add(symbol)
                    continue
                if current.startswith("<const"):
                    lines.append(f"(define-fun {symbol} () Bool {'true' if current == '<const1>' else 'false'})")
                    defined.add(symbol)
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    lines.append(f"(define-fun {symbol} () Bool false)")
                    defined.add(symbol)
                    continue
                cell, pin = driver
                if cell == "<port>":
                    lines.append(f"(define-fun {symbol} () Bool {leaf('port ' + pin)})")
                    defined.add(symbol)
                    continue
                key = leaf_key(netlist, cell, pin)
                if key is not None:
                    value = leaf(key)
                    lines.append(f"(define-fun {symbol} () Bool {'(not ' + value + ')' if pin == 'QN' else value})")
                    defined.add(symbol)
                    continue
                master, pins = netlist.cells[cell]
                inputs = [pins[name] for name in self.functions[master][pin][0] if name in pins]
                if not ready:
                    stack.append((current, True))
                    stack.extend((input_net, False) for input_net in inputs)
                    continue
                if master not in self.functions or pin not in self.functions[master]:
                    raise CheckError(f"no function for {master}/{pin} of {cell}")
                expression = self.functions[master][pin][2]

                def operand(name, pins=pins, tag=tag):
                    if name not in pins:
                        return "false"
                    return f"{tag}{names.setdefault((tag, pins[name]), len(names))}"
                lines.append(f"(define-fun {symbol} () Bool {smt_expression(expression, operand)})")
                defined.add(symbol)

        queries = []
        for register in registers:
            d_net = self.patched.cells[patched_registers[register]][1]["D"]
            define(self.patched, "p", d_net, None)
            define(self.patched, "c", d_net, dict(cuts, **{net: ("<const1>" if value else "<const0>") for net, value in constants.items()}))
            queries.append((register, f"p{names[('p', d_net)]}", f"c{names[('c', d_net)]}"))
        text = "\n".join(lines)
        results = []
        for register, left, right in queries:
            results.append(f"(push)(assert (not (= {left} {right})))(check-sat)(get-value ({' '.join(leaves.values()) or 'true'}))(pop)")
        script = text + "\n" + "\n".join(results) + "\n"
        try:
            run = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"the SMT solver did not run: {error}")
        chunks = []
        for line in run.stdout.splitlines():
            if line.strip() in ("sat", "unsat", "unknown"):
                chunks.append([line.strip(), ""])
            elif chunks:
                chunks[-1][1] += line + "\n"
        if len(chunks) != len(queries):
            raise CheckError(f"the SMT solver gave {len(chunks)} answers to {len(queries)} queries: {run.stderr.strip()[:200]}")
        failures = []
        keys = {symbol: key for key, symbol in leaves.items()}
        for (register, _, _), (verdict, model) in zip(queries, chunks):
            if verdict == "unknown":
                raise CheckError(f"the proof of {register} is undecided")
            if verdict == "sat":
                pattern = {}
                for symbol, value in re.findall(r"(l\d+) (true|false)", model):
                    pattern[keys[symbol]] = 1 if value == "true" else 0
                if not pattern:
                    raise CheckError(f"no counterexample was read for {register}")
                failures.append((register, pattern))
        return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--start-def", required=True, help="DEF of the routed start database")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL on spare masters")
    parser.add_argument("--registers", required=True, help="list of the registers that the change alters")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--load-lib", action="append", default=[], help="further Liberty files read for pin loads only")
    parser.add_argument("--load-limit", type=float, default=0.8, help="most estimated load of a joined net, as a share of its driver's max_capacitance")
    parser.add_argument("--reach", type=float, required=True, help="most distance from a spare to the box around the pins it connects, um")
    parser.add_argument("--scan-outputs", default="scan_out", help="outputs that scan stitching drives")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()
    began = time.time()

    try:
        masters = read_lef(args.lef)
        functions = read_functions(args.lib)
        electrical = read_electrical(args.lib + args.load_lib)
        say(f"{len(functions)} combinational cells read from {len(args.lib)} Liberty files")
        start = Netlist(args.start, masters)
        say(f"start: {len(start.cells)} cells in {args.start}")
        patched = Netlist(args.patched, masters)
        say(f"patched: {len(patched.cells)} cells in {args.patched}")
        places, def_masters = read_places(args.start_def)
        entries = read_registers(args.registers)

        # Registers of both netlists by name, and the listed ones
        def registers_of(netlist):
            found = {}
            for name, (master, pins) in netlist.cells.items():
                if netlist.masters[master].kind() == "register":
                    found[register_name(name)] = name
            return found
        start_registers = registers_of(start)
        patched_registers = registers_of(patched)
        listed = {name for name in patched_registers if any(entry.matches(name) for entry in entries)}
        if not listed:
            raise CheckError("the register list names no register of the patched netlist")
        missing = sorted(set(patched_registers) - set(start_registers))
        if missing:
            raise CheckError(f"{len(missing)} registers of the patched netlist are not in the start, such as {missing[0]}")
        say(f"{len(listed)} registers listed as changed, {len(patched_registers)} in the patched netlist")

        def net_place(net):
            driver = start.driver.get(net)
            if driver and driver[0] != "<port>" and driver[0] in places:
                return places[driver[0]]
            spots = [places[load] for load, _ in start.loads.get(net, ()) if load in places]
            if spots:
                return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
            return None

        # Estimated load of a start net on its driver, with the pins that the
        # patch adds to it, against the driver's max_capacitance. Output
        # ports count no load here; a net that an input port drives has no
        # limit in the cells' Liberty and counts as unfit.
        def pin_cap(master, pin):
            entry = electrical.get(master, {}).get(pin)
            if entry is None or entry[0] != "input":
                raise CheckError(f"no input capacitance for {master}/{pin} in the Liberty files")
            return entry[1]

        def driver_limit(net):
            driver = start.driver.get(net)
            if driver is None or driver[0] == "<port>":
                return None
            entry = electrical.get(start.cells[driver[0]][0], {}).get(driver[1])
            return entry[1] if entry and entry[0] == "output" else None

        def start_load(net, added):
            points = []
            cap = 0.0
            driver = start.driver.get(net)
            if driver and driver[0] in places:
                points.append(places[driver[0]])
            for load, pin in start.loads.get(net, ()):
                if load == "<port>":
                    continue
                cap += pin_cap(start.cells[load][0], pin)
                if load in places:
                    points.append(places[load])
            for point, load_cap in added:
                points.append(point)
                cap += load_cap
            return cap + WIRE_CAP * tree_length(points)

        def fits(net, added):
            limit = driver_limit(net)
            return limit is not None and start_load(net, added) <= LOAD_SHARE * limit

        # Logic depth of each start net: the cells between it and a register,
        # a macro or an input. A net's value can stand in the start at several
        # depths (a register output and its buffered copies deep in a path),
        # and the patch takes the shallowest, whose arrival leaves its own
        # cells the most time.
        depth_of = {}

        def depth(net):
            stack = [net]
            entered = set()
            while stack:
                current = stack[-1]
                if current in depth_of:
                    stack.pop()
                    continue
                if current in entered and any(n not in depth_of for _, n in start.inputs(start.driver[current][0])):
                    raise CheckError(f"net {current} of the start netlist lies on a combinational loop")
                entered.add(current)
                driver = start.driver.get(current)
                if not driver or driver[0] == "<port>" or start.kind(driver[0]) != "logic":
                    depth_of[current] = 0
                    stack.pop()
                    continue
                pending = [n for _, n in start.inputs(driver[0]) if n not in depth_of]
                if pending:
                    stack.extend(pending)
                    continue
                depth_of[current] = 1 + max((depth_of[n] for _, n in start.inputs(driver[0])), default=0)
                stack.pop()
            return depth_of[net]

        # Find the patch by simulation, prove it, and simulate the proofs'
        # counterexamples too until every listed register is proved
        prover = Prover(start, patched, functions)
        for attempt in range(1, 13):
            start_sim = Simulation(start, functions)
            patched_sim = Simulation(patched, functions)
            changed = []
            for name in sorted(patched_registers):
                start_d = start.cells[start_registers[name]][1].get("D")
                patched_d = patched.cells[patched_registers[name]][1].get("D")
                if start_d is None or patched_d is None:
                    raise CheckError(f"register {name} has no D pin")
                if start_sim.value(start_d) != patched_sim.value(patched_d):
                    changed.append(name)
            for port, direction in sorted(start.ports.items()):
                if port.startswith(args.scan_outputs):
                    continue
                if direction == "output" and start_sim.value(start.net(port)) != patched_sim.value(patched.net(port)):
                    raise CheckError(f"output {port} changes, which the change may not do")
            unlisted = sorted(set(changed) - listed)
            say(f"round {attempt}: {len(changed)} registers change their next state under {WIDTH} states "
                f"({len(EXTRA)} from counterexamples)")
            if not changed:
                raise CheckError("no register changes its next state, so there is nothing to patch")
            if unlisted:
                raise CheckError(f"{len(unlisted)} registers change and are not listed, such as {unlisted[0]}")

            # Index the start's nets by value
            by_value = collections.defaultdict(list)
            for net in list(start.driver):
                driver = start.driver[net]
                if driver[0] == "<port>":
                    continue
                value = start_sim.value(net)
                if informative(value) and len(by_value[value]) < 64:
                    by_value[value].append(net)
            for port, direction in start.ports.items():
                if direction == "input":
                    by_value[start_sim.value(start.net(port))].insert(0, start.net(port))

            # Walk back from each listed register's D pin; stop at a net whose
            # value a start net has, and take the rest as the patch
            patch = {}
            cuts = {}
            constants = {}
            targets = {}
            added = collections.defaultdict(list)
            unfit = 0
            for name in sorted(listed):
                flop = start_registers[name]
                targets[name] = places[flop]
                d_net = patched.cells[patched_registers[name]][1]["D"]
                queue = [d_net]
                while queue:
                    net = queue.pop()
                    if net in cuts or net in constants:
                        continue
                    driver = patched.driver.get(net)
                    if driver and driver[0] in patch:
                        continue
                    if net.startswith("<const"):
                        constants[net] = MASK if net == "<const1>" else 0
                        continue
                    if driver and driver[0] != "<port>" and patched.cells[driver[0]][0].startswith("TIE"):
                        constants[net] = MASK if patched.cells[driver[0]][0].startswith("TIEHI") else 0
                        continue
                    value = patched_sim.value(net)
                    if informative(value) and value in by_value and net != d_net:
                        # Of the start nets that carry the value, those whose
                        # drivers keep within their load share with the new
                        # pin near the register; the shallowest, then the
                        # nearest of them
                        candidates = [candidate for candidate in by_value[value]
                                      if fits(candidate, added[candidate] + [(targets[name], PIN_CAP)])]
                        if not candidates:
                            candidates = by_value[value]
                            unfit += 1
                        cuts[net] = min(candidates, key=lambda candidate: (
                            depth(candidate),
                            abs((net_place(candidate) or (0, 0))[0] - targets[name][0]) +
                            abs((net_place(candidate) or (0, 0))[1] - targets[name][1])))
                        added[cuts[net]].append((targets[name], PIN_CAP))
                        continue
                    if driver is None or driver[0] == "<port>" or patched.kind(driver[0]) != "logic":
                        raise CheckError(f"net {net} of the patched netlist has no equal in the start netlist")
                    patch[driver[0]] = patched.cells[driver[0]]
                    queue.extend(input_net for _, input_net in patched.inputs(driver[0]))
            say(f"round {attempt}: patch of {len(patch)} cells, {len(cuts)} start nets taken in "
                f"({unfit} with no start net within its load share), {len(constants)} constants")

            # Prove each listed register's new D equal to the patch on the start
            failures = prover.prove(sorted(listed), patched_registers, cuts, constants)
            if not failures:
                say(f"round {attempt}: the patch is proved for all {len(listed)} listed registers")
                break
            say(f"round {attempt}: {len(failures)} registers not proved, such as {failures[0][0]}; "
                f"their counterexamples are simulated next")
            add_patterns([pattern for _, pattern in failures])
        else:
            raise CheckError("the patch was not proved after 12 rounds")
        if any(value == MASK for value in constants.values()):
            raise CheckError("the patch needs a constant 1, which the clusters' tie cells don't give")

        # Spares of the start layout, free where their inputs are still tied
        spares = collections.defaultdict(list)
        for name, (master, pins) in start.cells.items():
            match = SPARE.match(name)
            if not match or match.group(3) == "tie":
                continue
            sources = {start.source(net) for pin, net in start.inputs(name) if pin != "CLK"}
            if sources == {"<const0>"} and name in places:
                spares[master].append(name)
        say(f"{sum(len(names) for names in spares.values())} free spares of {len(spares)} masters")

        # No buffer can join the base, so a patch cell with more loads than
        # FANOUT is split into copies of itself, each on the same inputs and
        # with FANOUT loads at most, and the patch is proved again
        split = 0
        for name in sorted(patch):
            master, pins = patched.cells[name]
            for pin, net in patched.outputs(name):
                loads = [(load, load_pin) for load, load_pin in patched.loads.get(net, ())
                         if load in patch or (load != "<port>" and register_name(load) in listed)]
                if len(loads) <= FANOUT:
                    continue
                loads.sort(key=lambda item: places.get(start_registers.get(register_name(item[0]), ""), (0.0, 0.0)))
                chunks = [loads[i:i + FANOUT] for i in range(FANOUT, len(loads), FANOUT)]
                for k, chunk in enumerate(chunks, start=1):
                    copy = f"{name}_copy{k}"
                    copy_net = f"{net}_copy{k}"
                    copy_pins = dict(pins)
                    copy_pins[pin] = copy_net
                    patched.cells[copy] = (master, copy_pins)
                    patched.driver[copy_net] = (copy, pin)
                    for input_pin, input_net in patched.inputs(copy):
                        patched.loads[input_net].append((copy, input_pin))
                    for load, load_pin in chunk:
                        patched.cells[load][1][load_pin] = copy_net
                        patched.loads[net].remove((load, load_pin))
                        patched.loads[copy_net].append((load, load_pin))
                    patch[copy] = patched.cells[copy]
                    split += 1
        if split:
            failures = prover.prove(sorted(listed), patched_registers, cuts, constants)
            if failures:
                raise CheckError(f"{len(failures)} registers not proved after the split, such as {failures[0][0]}")
            say(f"{split} copies of patch cells split off for {FANOUT} loads at most; the patch is proved again")

        # Place the patch from the registers back: a cell that drives a
        # changed register aims at it, and every other cell at the spares
        # already taken by its loads, each beside the drivers of the start
        # nets that it reads. Cells nearer the registers, whose paths end
        # latest, take the nearest spares first.
        patch_outputs = {}
        for name in patch:
            for pin, net in patched.outputs(name):
                patch_outputs[net] = name
        drives = collections.defaultdict(list)
        for register in sorted(listed):
            net = patched.cells[patched_registers[register]][1]["D"]
            if net in patch_outputs:
                drives[patch_outputs[net]].append(targets[register])
        level = {name: 0 for name in drives}
        frontier = list(drives)
        while frontier:
            following = []
            for name in frontier:
                for pin, net in patched.inputs(name):
                    source = patch_outputs.get(net)
                    if source is not None and source not in level:
                        level[source] = level[name] + 1
                        following.append(source)
            frontier = following
        unreached = [name for name in patch if name not in level]
        if unreached:
            raise CheckError(f"patch cell {unreached[0]} reaches no changed register")
        # Within a level, the cells on the deepest paths (logic depth of the
        # start nets they read, through the patch) take the nearest spares
        # first, since their paths end latest
        arrival = {}

        def arrival_of(name):
            stack = [name]
            while stack:
                current = stack[-1]
                if current in arrival:
                    stack.pop()
                    continue
                sources = [patch_outputs.get(net) for _, net in patched.inputs(current)]
                pending = [source for source in sources if source is not None and source not in arrival]
                if pending:
                    stack.extend(pending)
                    continue
                arrival[current] = 1 + max((arrival[source] if source is not None else
                                            (depth(cuts[net]) if net in cuts else 0)
                                            for source, (_, net) in zip(sources, patched.inputs(current))), default=0)
                stack.pop()
            return arrival[name]

        order = sorted(patch, key=lambda name: (level[name], -arrival_of(name), name))
        aim = {}
        spare_masters = sorted(spares)
        forms = {master: substitutes(functions, master, spare_masters) for master in {cell[0] for cell in patch.values()}}
        used = {}
        mappings = {}
        distances = {}
        reaches = {}
        taken = set()
        for name in order:
            master = patch[name][0]
            spots = [spot for spot in drives[name] for _ in range(4)]
            for pin, net in patched.outputs(name):
                for load, _ in patched.loads.get(net, ()):
                    if load in used:
                        spots.extend([places[used[load]]] * 2)
            for pin, net in patched.inputs(name):
                if net in cuts and net_place(cuts[net]):
                    spots.append(net_place(cuts[net]))
            if not spots:
                raise CheckError(f"patch cell {name} has no place to aim at")
            aim[name] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
            box = (min(x for x, _ in spots), min(y for _, y in spots), max(x for x, _ in spots), max(y for _, y in spots))
            best = None
            for spare_master, mapping in forms[master]:
                # A spare of another master, its other inputs left tied low, counts 2 um further
                penalty = 0.0 if spare_master == master else 2.0
                for spare in spares[spare_master]:
                    if spare in taken:
                        continue
                    distance = abs(places[spare][0] - aim[name][0]) + abs(places[spare][1] - aim[name][1])
                    if best is None or distance + penalty < best[0]:
                        best = (distance + penalty, distance, spare, mapping)
            if best is None:
                raise CheckError(f"no free spare can take patch cell {name} ({master})")
            _, distance, spare, mapping = best
            # The reach counts from the box around the pins that the spare
            # connects, since a cell whose pins lie far apart is far from its
            # aim wherever it sits
            x, y = places[spare]
            outside = max(0.0, box[0] - x, x - box[2]) + max(0.0, box[1] - y, y - box[3])
            used[name] = spare
            mappings[name] = mapping
            distances[name] = distance
            reaches[name] = outside
            taken.add(spare)
        far = [name for name in patch if reaches[name] > args.reach]

        # Loads of the nets that the patch joins: each start net taken in,
        # with the spare pins added to it, and each new net, from its spare
        # to the spares and register D pins that it drives
        joins = collections.defaultdict(list)
        new_loads = collections.defaultdict(list)
        for name in patch:
            spare = used[name]
            spare_master = start.cells[spare][0]
            for pin, net in patched.inputs(name):
                load = (places[spare], pin_cap(spare_master, mappings[name][pin]))
                if net in cuts:
                    joins[cuts[net]].append(load)
                elif net in patch_outputs:
                    new_loads[net].append(load)
        for register in sorted(listed):
            net = patched.cells[patched_registers[register]][1]["D"]
            flop = start_registers[register]
            if net in patch_outputs:
                new_loads[net].append((places[flop], pin_cap(start.cells[flop][0], "D")))
        loads = []
        for net, pins in sorted(joins.items()):
            limit = driver_limit(net)
            loads.append((start_load(net, pins), limit, net))
        for net, pins in sorted(new_loads.items()):
            spare = used[patch_outputs[net]]
            entry = electrical.get(start.cells[spare][0], {}).get(mappings[patch_outputs[net]][patched.driver[net][1]])
            if not entry or entry[0] != "output":
                raise CheckError(f"no max_capacitance for the output of spare {spare}")
            cap = sum(load_cap for _, load_cap in pins) + WIRE_CAP * tree_length([places[spare]] + [point for point, _ in pins])
            loads.append((cap, entry[1], f"{net} ({spare})"))
        unlimited = [name for _, limit, name in loads if limit is None]
        ratios = sorted(((cap / limit, cap, limit, name) for cap, limit, name in loads if limit is not None), reverse=True)
        overloaded = [entry for entry in ratios if entry[0] > args.load_limit]

        # Write the edits: each used spare's pins onto its nets, and each
        # changed register's D onto the patch
        net_names = {}
        for net, old in cuts.items():
            net_names[net] = old
        new_index = 0
        for net in sorted(patch_outputs):
            new_index += 1
            net_names[net] = f"meco_net_{new_index}"
        lines = ["# Edits of the metal-only change", "# Generated by scripts/meco_patch.py", ""]
        for name in order:
            spare = used[name]
            master, pins = patch[name]
            low = f"spare_{SPARE.match(spare).group(1)}_{SPARE.match(spare).group(2)}_low"
            for pin, net in sorted(pins.items()):
                spare_pin = mappings[name][pin]
                if net in constants:
                    lines.append(f"meco_connect {{{spare}}} {spare_pin} {{{low}}}")
                else:
                    lines.append(f"meco_connect {{{spare}}} {spare_pin} {{{net_names[net]}}}")
        for register in sorted(listed):
            net = patched.cells[patched_registers[register]][1]["D"]
            if net in constants:
                raise CheckError(f"register {register} would take a constant")
            lines.append(f"meco_connect {{{start_registers[register]}}} D {{{net_names[net]}}}")
        with open(args.edits, "w") as handle:
            handle.write("\n".join(lines) + "\n")

        # Report: the cones, the spares by master and unit, and their reach
        by_master = collections.Counter(start.cells[used[name]][0] for name in patch)
        by_unit = collections.Counter(SPARE.match(used[name]).group(1) for name in patch)
        with open(args.report, "w") as handle:
            handle.write("# Metal-only change on spare cells\n# Generated by scripts/meco_patch.py\n")
            handle.write(f"changed_registers {len(listed)}\n")
            handle.write(f"patch_cells {len(patch)}\n")
            handle.write(f"start_nets_taken {len(cuts)}\n")
            handle.write(f"new_nets {len(patch_outputs)}\n")
            for master, count in sorted(by_master.items()):
                handle.write(f"master {master} {count}\n")
            for unit, count in sorted(by_unit.items()):
                handle.write(f"unit {unit} {count}\n")
            handle.write(f"distance_max_um {max(distances.values()):.1f}\n")
            handle.write(f"distance_mean_um {sum(distances.values()) / len(distances):.1f}\n")
            handle.write(f"outside_max_um {max(reaches.values()):.1f}\n")
            handle.write(f"load_share_max {ratios[0][0]:.2f}\n")
            for ratio, cap, limit, name in ratios[:10]:
                handle.write(f"load {name} {cap:.1f} {limit:.1f} {ratio:.2f}\n")
            for name in unlimited:
                handle.write(f"load {name} no_limit\n")
            for name in order:
                handle.write(f"spare {used[name]} {start.cells[used[name]][0]} for {patch[name][0]} {distances[name]:.1f} "
                             f"{aim[name][0]:.1f} {aim[name][1]:.1f} {reaches[name]:.1f}\n")
        say(f"{len(patch)} spares used: " + ", ".join(f"{count} {master.split('_')[0]}" for master, count in sorted(by_master.items())))
        say(f"by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))
        say(f"distance from the aim: at most {max(distances.values()):.1f} um, mean {sum(distances.values()) / len(distances):.1f} um")
        say(f"distance outside the box of a spare's connections: at most {max(reaches.values()):.1f} um")
        say(f"estimated loads: {len(ratios)} nets, at most {ratios[0][0]:.2f} of the driver's max_capacitance "
            f"({ratios[0][3]}, {ratios[0][1]:.1f} of {ratios[0][2]:.1f} fF); {len(unlimited)} driven by ports")
        if overloaded:
            raise CheckError(f"{len(overloaded)} nets load their drivers beyond {args.load_limit} of max_capacitance, "
                             f"such as {overloaded[0][3]} ({overloaded[0][1]:.1f} of {overloaded[0][2]:.1f} fF)")
        if far:
            raise CheckError(f"{len(far)} spares lie beyond the reach of {args.reach} um, such as {used[far[0]]}")
        say(f"edits written to {args.edits} in {time.time() - began:.0f} s")
        return 0
    except CheckError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
