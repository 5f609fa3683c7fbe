#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from scan_netlist import Connectivity, NetlistError, port_bits, read_netlists  # noqa: E402

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;')
STATE_GROUPS = {"ff", "latch", "statetable", "ff_bank", "latch_bank"}

# random words for the cut points, in runs of different one-densities, so that wide ANDs and ORs also toggle
WORD = 64
DENSITIES = [(1, 1), (1, 1), (1, 1), (1, 1), (3, "or"), (3, "and"), (5, "or"), (5, "and")]
RUN_WORDS = 16
WIDTH = WORD * RUN_WORDS * len(DENSITIES)
MASK = (1 << WIDTH) - 1


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            pins = []
            for line in handle:
                opens = line.count("{")
                match = GROUP.match(line) if opens else None
                if match:
                    kind, name = match.groups()
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif cell is not None and kind in ("pin", "bus"):
                        pins.append(name.split("[")[0])
                    elif cell is not None and kind in STATE_GROUPS:
                        cell.state = True
                    opens -= 1
                stack.extend(["other"] * opens)
                attribute = ATTRIBUTE.match(line)
                if attribute and pins and stack and stack[-1] in ("pin", "bus"):
                    key, value = attribute.groups()
                    if key == "direction":
                        cell.directions[pins[-1]] = value.strip()
                    else:
                        cell.functions[pins[-1]] = value.strip()
                for _ in range(line.count("}")):
                    kind = stack.pop()
                    if kind in ("pin", "bus"):
                        pins.pop()
                    elif kind == "cell":
                        cell = None
    return cells


# Liberty function to a Python expression over words of WIDTH bits
class Function:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[()!*&+|^'01])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0
        self.names = set()
        self.code = self.either()
        if self.index != len(self.tokens):
            raise ValueError(f"cannot read function '{text}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def either(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.index += 1
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.both()]
        while self.peek() == "^":
            self.index += 1
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def both(self):
        terms = [self.unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.index += 1
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.index += 1
            return f"(MASK ^ {self.unary()})"
        token = self.peek()
        self.index += 1
        if token == "(":
            code = self.either()
            if self.peek() != ")":
                raise ValueError("unbalanced parenthesis")
            self.index += 1
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "MASK"
        else:
            self.names.add(token)
            code = f"v_{token}"
        while self.peek() == "'":
            self.index += 1
            code = f"(MASK ^ {code})"
        return code


def cut_value(key):
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    value = 0
    for count, kind in DENSITIES:
        for _ in range(RUN_WORDS):
            word = generator.getrandbits(WORD)
            for _ in range(count - 1):
                other = generator.getrandbits(WORD)
                word = word | other if kind == "or" else word & other
            value = (value << WORD) | word
    return value


# One level's netlist, evaluated on random values at its cut points: ports, register and gate outputs, and the
# outputs of blocks. Cut points of the same name get the same values in both netlists.
class Design:
    def __init__(self, module, cells, label):
        self.module = module
        self.label = label
        self.nets = Connectivity(module)
        self.driver = {}
        self.sources = {}
        self.state = []
        self.gates = []
        for instance in module.instances:
            cell = cells.get(instance.master)
            if cell is None:
                if instance.pins:
                    raise NetlistError(f"{label}: no Liberty view of {instance.master} ({instance.name})")
                continue
            outputs = [pin for pin in instance.pins if cell.directions.get(pin) == "output"]
            unknown = [pin for pin in instance.pins if pin not in cell.directions]
            if unknown:
                raise NetlistError(f"{label}: {instance.master} has no pin {unknown[0]} ({instance.name})")
            functions = {}
            sequential = cell.state
            for pin in outputs:
                text = cell.functions.get(pin)
                if text is None:
                    sequential = True
                    continue
                function = Function(text)
                if not function.names <= set(cell.directions):
                    sequential = True
                functions[pin] = function
            if sequential:
                self.state.append(instance)
                for pin in outputs:
                    for bit in range(len(instance.pins[pin])):
                        net = self.nets.net(instance, pin, bit)
                        if net is not None:
                            suffix = f"[{bit}]" if len(instance.pins[pin]) > 1 else ""
                            self.sources[net] = f"{instance.name}/{pin}{suffix}"
                            self.driver[net] = (instance, pin)
                continue
            for pin, function in functions.items():
                net = self.nets.net(instance, pin)
                if net is None:
                    continue
                names = sorted(function.names)
                code = eval(f"lambda MASK, {', '.join('v_' + name for name in names)}: {function.code}")
                self.gates.append((instance, pin, net, names, code))
                self.driver[net] = (instance, pin)
        self.inputs = set()
        for port in module.ports:
            for bit in port_bits(module, port):
                net = self.nets.find(bit)
                if net not in self.driver and net not in self.sources:
                    self.sources[net] = bit
                    self.inputs.add(net)
        self.values = {}
        self.evaluate()

    def evaluate(self):
        values = {"1'b0": 0, "1'b1": MASK, "1'bx": 0, "1'bz": 0}
        for net, key in self.sources.items():
            values[net] = cut_value(key)
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for gate in self.gates:
            instance, _, _, names, _ = gate
            inputs = {self.nets.net(instance, name) for name in names}
            inputs = {net for net in inputs if net is not None and net not in values}
            missing[id(gate)] = len(inputs)
            for net in inputs:
                waiting[net].append(gate)
            if not inputs:
                ready.append(gate)
        done = 0
        while ready:
            gate = ready.pop()
            instance, _, net, names, code = gate
            arguments = []
            for name in names:
                source = self.nets.net(instance, name)
                arguments.append(values.get(source, 0) if source is not None else 0)
            values[net] = code(MASK, *arguments)
            done += 1
            for follower in waiting.pop(net, []):
                missing[id(follower)] -= 1
                if missing[id(follower)] == 0:
                    ready.append(follower)
        if done != len(self.gates):
            stuck = [gate[0].name for gate in self.gates if missing[id(gate)] > 0]
            raise NetlistError(f"{self.label}: {len(stuck)} gates on a loop or an undriven net, first {stuck[:3]}")
        self.values = values

    def value(self, net):
        return self.values.get(net, 0)

    # the points that the other level sees: register and gate inputs, block inputs and output ports
    def endpoints(self, cells):
        points = {}
        for instance in self.state:
            cell = cells[instance.master]
            for pin, bits in instance.pins.items():
                if cell.directions.get(pin) != "input":
                    continue
                for bit in range(len(bits)):
                    net = self.nets.net(instance, pin, bit)
                    suffix = f"[{bit}]" if len(bits) > 1 else ""
                    points[f"{instance.name}/{pin}{suffix}"] = net
        for port in self.module.ports:
            for bit in port_bits(self.module, port):
                net = self.nets.find(bit)
                if net not in self.inputs:
                    points[bit] = net
        return points


# the database keeps the brackets of a flattened name with a backslash
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--revised", required=True, help="resynthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--nets", required=True, help="nets of the database: name, usable, driver x and y")
    parser.add_argument("--registers", required=True, help="registers and blocks of the database: name, x and y")
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoints that the layout rewires, such as scan")
    parser.add_argument("--inverter", required=True)
    parser.add_argument("--patch", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    try:
        base = Design(read_netlists([arguments.base])[arguments.top], cells, "base")
        revised = Design(read_netlists([arguments.revised])[arguments.top], cells, "revised")
    except (NetlistError, ValueError, KeyError) as error:
        print(f"eco cones: FAIL: {error}")
        return 1

    # database names carry escapes that the netlist drops
    database_net = {}
    usable = {}
    located = {}
    with open(arguments.nets) as handle:
        for line in handle:
            name, flag, x, y = line.split()
            plain = name.replace("\\", "")
            database_net[plain] = name
            usable[plain] = flag == "1"
            if x != "-":
                located[plain] = (float(x), float(y))
    database_inst = {}
    place = {}
    with open(arguments.registers) as handle:
        for line in handle:
            name, x, y = line.split()
            plain = name.replace("\\", "")
            database_inst[plain] = name
            place[plain] = (float(x), float(y))

    # base nets by value, those that the database can take a new load on
    by_value = defaultdict(list)
    for net, value in base.values.items():
        if net.startswith("1'b"):
            continue
        if usable.get(net):
            by_value[value].append(net)

    # endpoints whose next state differs, and registers that the base lacks
    base_points = base.endpoints(cells)
    revised_points = revised.endpoints(cells)
    base_names = {instance.name for instance in base.state}
    new_registers = [instance for instance in revised.state if instance.name not in base_names]
    new_names = {instance.name for instance in new_registers}
    changed = []
    for point, net in sorted(revised_points.items()):
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.ignore):
            continue
        owner = point.split("/")[0]
        if owner in new_names:
            if not point.endswith("/CLK"):
                changed.append(point)
            continue
        if point not in base_points:
            print(f"eco cones: FAIL: {point} of the resynthesized netlist is not in the database")
            return 1
        if revised.value(net) != base.value(base_points[point]):
            changed.append(point)
    removed = sorted(base_names - {instance.name for instance in revised.state})
    if removed:
        print(f"eco cones: FAIL: {len(removed)} registers of the database are gone, first {removed[:3]}")
        return 1

    # cost of a revised net in new cells: none where the base has the same value, one inverter where it has the
    # inverse, else the driving gate and the cost of its inputs
    costs = {}

    def cost(net):
        if net in costs:
            return costs[net][0]
        value = revised.value(net)
        if value in by_value:
            costs[net] = (0, "tap")
        elif revised.sources.get(net, "").split("/")[0] in new_names:
            costs[net] = (0, "register")
        else:
            driver = revised.driver.get(net)
            if driver is None or driver[0] in revised.state:
                costs[net] = (None, "none")
                if MASK ^ value in by_value:
                    costs[net] = (1, "invert")
                return costs[net][0]
            instance = driver[0]
            total = 1
            for pin in instance.pins:
                if pin == driver[1]:
                    continue
                part = cost(revised.nets.net(instance, pin))
                if part is None:
                    total = None
                    break
                total += part
            choice = (total, "copy")
            if MASK ^ value in by_value and (total is None or total > 1):
                choice = (1, "invert")
            costs[net] = choice
        return costs[net][0]

    # reference point of each endpoint for choosing among equal base nets
    def reference(point):
        owner = point.split("/")[0]
        if owner in place:
            return place[owner]
        return None

    cells_out = []
    created = {}
    taps = []

    def nearest(candidates, where):
        if where is None:
            return candidates[0]
        return min(candidates, key=lambda net: (abs(located.get(net, where)[0] - where[0]) +
                                                abs(located.get(net, where)[1] - where[1])))

    def build(net, where):
        if net in created:
            return created[net]
        total, kind = costs[net]
        value = revised.value(net)
        if kind == "tap":
            tapped = nearest(by_value[value], where)
            taps.append(tapped)
            created[net] = ("old", database_net[tapped])
        elif kind == "register":
            owner, pin = revised.sources[net].split("/")
            created[net] = ("new", f"{escaped(owner)}_{pin}")
        elif kind == "invert":
            tapped = nearest(by_value[MASK ^ value], where)
            taps.append(tapped)
            name = f"eco_cell_{len(cells_out)}"
            output = ("new", f"eco_net_{len(cells_out)}")
            cells_out.append((name, inverter, [("A", ("old", database_net[tapped])), ("Y", output)]))
            created[net] = output
        else:
            instance, output_pin = revised.driver[net]
            name = f"eco_cell_{len(cells_out)}"
            output = ("new", f"eco_net_{len(cells_out)}")
            created[net] = output
            cells_out.append(None)
            slot = len(cells_out) - 1
            connections = [(output_pin, output)]
            for pin in instance.pins:
                if pin != output_pin:
                    connections.append((pin, build(revised.nets.net(instance, pin), where)))
            cells_out[slot] = (name, instance.master, connections)
        return created[net]

    inverter = arguments.inverter

    edits = []
    for point in changed:
        owner, pin = point.split("/")
        net = revised_points[point]
        if cost(net) is None:
            print(f"eco cones: FAIL: no cone for {point}")
            return 1
        edits.append((owner, pin, build(net, reference(point))))

    # new registers and their clocks
    registers = []
    for instance in new_registers:
        clock = revised.nets.net(instance, "CLK")
        driver = revised.driver.get(clock)
        if driver:
            source = f"{database_inst.get(driver[0].name, driver[0].name)}/{driver[1]}"
        else:
            source = revised.sources.get(clock, clock)
        outputs = [pin for pin in instance.pins if cells[instance.master].directions.get(pin) == "output"]
        registers.append((escaped(instance.name), instance.master, source, outputs))

    with open(arguments.patch, "w") as handle:
        for name, master, source, outputs in registers:
            handle.write(f"register {name} {master} {source} {' '.join(outputs)}\n")
        for name, master, connections in cells_out:
            handle.write(f"cell {name} {master}\n")
            for pin, (kind, target) in connections:
                handle.write(f"pin {name} {pin} {kind} {target}\n")
        for owner, pin, (kind, target) in edits:
            handle.write(f"edit {database_inst.get(owner, escaped(owner))} {pin} {kind} {target}\n")

    print(f"eco cones: {len(base.gates)} gates in the database, {len(revised.gates)} resynthesized")
    print(f"eco cones: {len(changed)} endpoints changed, {len(new_registers)} new registers")
    for point in changed:
        print(f"  {point}")
    print(f"eco cones: {len(cells_out)} gates copied, {len(set(taps))} base nets tapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
