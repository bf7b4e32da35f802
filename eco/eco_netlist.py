#!/usr/bin/env python3
# Late-change netlist difference

import argparse
import fnmatch
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

PATTERN_BLOCK = 1024
# Each block of patterns sets input bits with its own density, so that wide
# all-zero and all-one conditions (a first row, a last block) are hit too.
DENSITIES = [(0, 1)] * 6 + [(1, 2), (2, 2), (1, 4), (2, 4), (1, 6), (2, 6), (1, 8), (2, 8), (1, 3), (2, 3)]
WIDTH = PATTERN_BLOCK * len(DENSITIES)
ONES = (1 << WIDTH) - 1
MAX_FANOUT = 8
CLONE_REACH = 100
SCAN_PINS = ("SCD", "SCE")


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def plain(name):
    return name.replace("\\", "")


# Liberty reading
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
        if match and cell is None:
            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(", text):
                cell.sequential = True
            elif text.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r"(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match:
                    key, value = match.groups()
                    if key == "direction":
                        cell.direction[pin] = value
                    elif key == "function":
                        cell.function[pin] = value
                    elif value == "true":
                        cell.clock.add(pin)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


# Liberty function to Python
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(ONES^{primary()})"
        if token == "(":
            inner = either()
            take()
            result = f"({inner})"
        elif token == "1":
            result = "ONES"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(ONES^{result})"
        return result

    def both():
        result = primary()
        while peek() in ("*", "^") or (peek() is not None and peek() not in ("+", ")")):
            if peek() == "^":
                take()
                result = f"({result}^{primary()})"
            else:
                if peek() == "*":
                    take()
                result = f"({result}&{primary()})"
        return result

    def either():
        result = both()
        while peek() == "+":
            take()
            result = f"({result}|{both()})"
        return result

    expression = either()
    return compile(expression, text, "eval"), sorted(set(re.findall(r"v\['(\w+)'\]", expression)))


# Database and netlist dumps
class Instance:
    def __init__(self, name, master, x, y, orient, status, width, height):
        self.name = name
        self.master = master
        self.x, self.y = x, y
        self.orient = orient
        self.status = status
        self.width, self.height = width, height
        self.pins = {}
        self.io = {}

    def centre(self):
        return (self.x + self.width / 2, self.y + self.height / 2)


class Design:
    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.odb_name = {}
        self.ports = {}
        self.net_odb = {}
        self.rows = []
        self.units = 1000
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "units":
                self.units = int(fields[1])
            elif fields[0] == "row":
                self.rows.append((int(fields[3]), int(fields[4])))
            elif fields[0] == "port":
                self.ports[plain(fields[1])] = (fields[2], plain(fields[3]))
                self.net_odb[plain(fields[3])] = fields[3]
            elif fields[0] == "inst":
                name = plain(fields[1])
                self.odb_name[name] = fields[1]
                self.instances[name] = Instance(name, fields[2], int(fields[3]), int(fields[4]), fields[5],
                                                fields[6], int(fields[7]), int(fields[8]))
            elif fields[0] == "pin":
                instance = self.instances[plain(fields[1])]
                instance.pins[fields[2]] = plain(fields[3])
                instance.io[fields[2]] = fields[4]
                self.net_odb[plain(fields[3])] = fields[3]
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if instance.io[pin] == "OUTPUT":
                    self.drivers[net].append((instance.name, pin))
                else:
                    self.loads[net].append((instance.name, pin))
        self.port_of_net = {}
        for port, (io, net) in self.ports.items():
            self.port_of_net.setdefault(net, []).append(port)

    def cell(self, instance):
        return self.library.get(self.instances[instance].master)

    def kind(self, name):
        cell = self.cell(name)
        if cell is None:
            return "macro"
        if cell.clock_gate:
            return "gate"
        if cell.sequential:
            return "flop"
        if any(cell.direction.get(pin) == "output" for pin in cell.function):
            return "logic"
        return "physical"

    def input_pins(self, name):
        instance = self.instances[name]
        return [pin for pin in instance.pins if instance.io[pin] != "OUTPUT"]

    def output_pins(self, name):
        instance = self.instances[name]
        return [pin for pin in instance.pins if instance.io[pin] == "OUTPUT"]

    def clock_pins(self, name):
        cell = self.cell(name)
        if cell is None:
            return {pin for pin in self.instances[name].pins if "CLK" in pin}
        return set(cell.clock) | ({"CLK"} if cell.clock_gate else set())

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if drivers else None

    def input_port(self, net):
        for port in self.port_of_net.get(net, []):
            if self.ports[port][0] == "INPUT":
                return port
        return None


# Clock roots: a clock port or a clock gate, through buffers and inverters
def clock_root(design, net):
    for _ in range(64):
        port = design.input_port(net)
        if port is not None:
            return ("port", port)
        driver = design.driver(net)
        if driver is None:
            return None
        name, pin = driver
        kind = design.kind(name)
        if kind == "gate":
            return ("gate", name)
        inputs = [p for p in design.input_pins(name)]
        if kind != "logic" or len(inputs) != 1:
            raise Failure(f"clock net {net} is driven by {design.instances[name].master} {name}")
        net = design.instances[name].pins[inputs[0]]
    raise Failure(f"clock net {net} is too deep")


def clock_port(design, net):
    root = clock_root(design, net)
    while root is not None and root[0] == "gate":
        root = clock_root(design, design.instances[root[1]].pins["CLK"])
    return root


def group_sinks(members, reach):
    left = sorted(members, key=lambda item: (item[1][0], item[1][1], item[0]))
    groups = []
    while left:
        first = left.pop(0)
        near = sorted((distance(first[1], item[1]), item[0]) for item in left if distance(first[1], item[1]) <= reach)
        chosen = {key for _, key in near[:MAX_FANOUT - 1]}
        groups.append([first[0]] + [key for key, _ in left if key in chosen])
        left = [item for item in left if item[0] not in chosen]
    return groups


def clock_nets(design):
    sinks = set()
    for name, instance in design.instances.items():
        if design.kind(name) in ("flop", "gate", "macro"):
            for pin in design.clock_pins(name):
                if pin in instance.pins:
                    sinks.add(instance.pins[pin])
    nets = set()
    for net in sinks:
        while net not in nets:
            nets.add(net)
            driver = design.driver(net)
            if driver is None or design.kind(driver[0]) != "logic":
                break
            inputs = design.input_pins(driver[0])
            if len(inputs) != 1:
                break
            net = design.instances[driver[0]].pins[inputs[0]]
    return nets


# Random simulation
def leaf_value(key):
    generator = random.Random(key)
    value = 0
    for index, (mode, count) in enumerate(DENSITIES):
        bits = generator.getrandbits(PATTERN_BLOCK)
        for _ in range(count - 1):
            more = generator.getrandbits(PATTERN_BLOCK)
            bits = bits & more if mode == 1 else bits | more
        value |= bits << (index * PATTERN_BLOCK)
    return value


def simulate(design, functions):
    values = {}
    pending = {}
    ready = []
    for port, (io, net) in design.ports.items():
        if io == "INPUT":
            values[net] = leaf_value(f"port {port}")
    for name, instance in design.instances.items():
        kind = design.kind(name)
        if kind in ("flop", "gate", "macro"):
            cell = design.cell(name)
            for pin in design.output_pins(name):
                if kind == "flop":
                    state = leaf_value(f"flop {name}")
                    values[instance.pins[pin]] = state if cell.function.get(pin) == "IQ" else ONES ^ state
                else:
                    values[instance.pins[pin]] = leaf_value(f"{kind} {name} {pin}")
        elif kind == "logic":
            inputs = {instance.pins[pin] for pin in design.input_pins(name)}
            pending[name] = len(inputs)
            if not inputs:
                ready.append(name)
    waiting = defaultdict(list)
    for name in pending:
        for net in {design.instances[name].pins[pin] for pin in design.input_pins(name)}:
            waiting[net].append(name)
    known = list(values)
    for net in known:
        for name in waiting.get(net, []):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    # Nets with no driver read 0
    for net in list(waiting):
        if net not in values and not design.drivers.get(net) and design.input_port(net) is None:
            values[net] = 0
            for name in waiting[net]:
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
    while ready:
        name = ready.pop()
        instance = design.instances[name]
        cell = design.cell(name)
        env = {pin: values.get(instance.pins.get(pin), 0) for pin in cell.direction}
        for pin in design.output_pins(name):
            code, _ = functions[(cell.name, pin)]
            value = eval(code, {"ONES": ONES, "v": env})
            net = instance.pins[pin]
            values[net] = value
            for load in waiting.get(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise Failure(f"{len(stuck)} gates were never evaluated (a loop?), such as {stuck[0]}")
    return values


# Register, macro, clock gate and port inputs
def endpoints(design, skip_ports=()):
    found = {}
    for name, instance in design.instances.items():
        kind = design.kind(name)
        if kind in ("flop", "gate", "macro"):
            clocks = design.clock_pins(name)
            for pin in design.input_pins(name):
                if pin in clocks or (kind == "flop" and pin in SCAN_PINS):
                    continue
                found[(name, pin)] = instance.pins[pin]
    for port, (io, net) in design.ports.items():
        if io == "OUTPUT" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in skip_ports):
            found[("port", port)] = net
    return found


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Plan:
    def __init__(self, base, patched, base_values, patched_values, prefix, skip_ports):
        self.skip_ports = skip_ports
        self.base = base
        self.patched = patched
        self.base_values = base_values
        self.patched_values = patched_values
        self.prefix = prefix

    # Registers, macros and ports whose inputs differ
    def compare(self):
        base, patched = self.base, self.patched
        old, new = endpoints(base, self.skip_ports), endpoints(patched, self.skip_ports)
        self.base_ends, self.patched_ends = old, new
        sequential = ("flop", "gate", "macro")
        old_owners = {key[0] for key in old if key[0] != "port"}
        new_owners = {key[0] for key in new if key[0] != "port"}
        for owner in old_owners & new_owners:
            if base.kind(owner) != patched.kind(owner):
                raise Failure(f"{owner} is a {base.kind(owner)} in the base and a {patched.kind(owner)} in the change")
        self.added_registers = sorted(name for name in patched.instances
                                      if patched.kind(name) in sequential and name not in base.instances)
        self.removed_registers = sorted(name for name in base.instances
                                        if base.kind(name) in sequential and name not in patched.instances)
        if self.removed_registers:
            raise Failure(f"the change removes {self.removed_registers[0]}; only additions of registers and clock gates are handled")
        for name in self.added_registers:
            if patched.kind(name) == "macro":
                raise Failure(f"the change adds the macro {name}")
        self.reclocked = []
        for name in sorted(old_owners & new_owners):
            if base.kind(name) == "flop":
                was = clock_root(base, base.instances[name].pins["CLK"])
                now = clock_root(patched, patched.instances[name].pins["CLK"])
                if was != now:
                    self.reclocked.append(name)
        self.changed = []
        for key in sorted(set(old) & set(new)):
            was = self.base_values.get(old[key], 0)
            now = self.patched_values.get(new[key], 0)
            if was != now:
                self.changed.append(key)
        say(f"endpoints: {len(old)} in the base, {len(new)} in the change, {len(self.changed)} differ, "
            f"{len(self.added_registers)} registers and gates added, "
            f"{len(self.reclocked)} registers moved to another clock")

    # Base cells that feed only changed endpoints
    def removals(self):
        base = self.base
        self.clock = clock_nets(base)
        dead_pins = {key for key in self.changed if key[0] != "port"}
        dead_ports = {key[1] for key in self.changed if key[0] == "port"}
        removed = set()

        # Walk back from the changed pins, loads before drivers
        candidates = set()
        stack = [base.instances[name].pins[pin] for name, pin in dead_pins if pin in base.instances[name].pins]
        stack += [base.ports[port][1] for port in dead_ports]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in self.clock:
                continue
            seen.add(net)
            driver = base.driver(net)
            if driver is None or base.kind(driver[0]) != "logic":
                continue
            candidates.add(driver[0])
            for pin in base.input_pins(driver[0]):
                stack.append(base.instances[driver[0]].pins[pin])
        changed = True
        while changed:
            changed = False
            for name in sorted(candidates - removed):
                instance = base.instances[name]
                real = 0
                keep = False
                for pin in base.output_pins(name):
                    net = instance.pins[pin]
                    if net in self.clock:
                        keep = True
                    for port in base.port_of_net.get(net, []):
                        if port not in dead_ports:
                            keep = True
                        real += 1
                    for load, load_pin in base.loads.get(net, []):
                        if base.kind(load) == "physical":
                            continue
                        real += 1
                        if load not in removed and (load, load_pin) not in dead_pins:
                            keep = True
                if not keep and real:
                    removed.add(name)
                    changed = True
        # Diodes on nets that lose their driver
        for name in list(removed):
            for pin in base.output_pins(name):
                for load, _ in base.loads.get(base.instances[name].pins[pin], []):
                    if base.kind(load) == "physical":
                        removed.add(load)
        self.removed = removed
        self.dead_ports = dead_ports
        self.dead_pins = dead_pins

    # Base nets that can serve as cone leaves, by value
    # A net of a removed cell stays available, and the cell and its cone
    # come back if the change uses it, so that only new logic is added.
    def matches(self):
        base = self.base
        self.by_value = defaultdict(list)
        self.by_value_removed = defaultdict(list)
        self.revived = set()
        self.room = {}
        for net, value in self.base_values.items():
            if net in self.clock:
                continue
            driver = base.driver(net)
            if driver is not None and driver[0] in self.removed:
                if base.kind(driver[0]) == "logic" and value not in (0, ONES):
                    self.by_value_removed[value].append(net)
                continue
            if driver is None and base.input_port(net) is None:
                continue
            # Constants come from tie cells only, since a rare condition can
            # read constant on random patterns
            if value in (0, ONES) and (driver is None or "tie" not in base.instances[driver[0]].master):
                continue
            loads = [load for load in base.loads.get(net, [])
                     if load[0] not in self.removed and load not in self.dead_pins and base.kind(load[0]) != "physical"]
            self.room[net] = MAX_FANOUT - len(loads) - len(base.port_of_net.get(net, []))
            self.by_value[value].append(net)

    # Cells of the changed cones that have no equal in the base
    def additions(self):
        patched = self.patched
        self.clock_patched = clock_nets(patched)
        self.new_cells = {}
        self.new_nets = {}
        self.matched = {}
        self.net_count = 0
        self.cell_count = 0

        port_nets = {}
        for key in self.changed:
            if key[0] == "port":
                port_nets[self.patched.ports[key[1]][1]] = self.base.ports[key[1]][1]
        self.port_nets = port_nets
        for name in self.added_registers:
            self.build(name)
        for key in self.changed:
            if key[0] == "port":
                self.drive_port(key[1])
            else:
                self.resolve(self.patched_ends[key])

    def new_net(self, patched_net):
        if patched_net in self.port_nets:
            return ("base", self.port_nets[patched_net])
        if patched_net not in self.new_nets:
            self.net_count += 1
            self.new_nets[patched_net] = f"{self.prefix}_net{self.net_count}"
        return ("new", self.new_nets[patched_net])

    def resolve(self, net):
        patched = self.patched
        if net in self.matched or net in self.new_nets or net in self.port_nets:
            return
        if net in self.clock_patched:
            raise Failure(f"a changed cone reads the clock net {net}")
        port = patched.input_port(net)
        if port is not None:
            self.matched[net] = [self.base.ports[port][1]]
            return
        value = self.patched_values.get(net, 0)
        driver = patched.driver(net)
        constant = value in (0, ONES) and (driver is None or "tie" not in patched.instances[driver[0]].master)
        if value in self.by_value and not constant:
            self.matched[net] = self.by_value[value]
            return
        if value in self.by_value_removed and not constant:
            kept = self.by_value_removed.pop(value)[0]
            self.revive(kept)
            self.by_value[value].append(kept)
            self.matched[net] = self.by_value[value]
            return
        if driver is None:
            raise Failure(f"net {net} of the change has no driver and no equal in the base")
        name, _ = driver
        kind = patched.kind(name)
        if kind == "logic" or (kind in ("flop", "gate") and name in self.added_registers):
            self.build(name)
        else:
            raise Failure(f"net {net}, driven by the {kind} {name}, has no equal in the base")

    # Keep a removed base cell and the removed cells that feed it
    def revive(self, net):
        base = self.base
        stack = [net]
        while stack:
            current = stack.pop()
            driver = base.driver(current)
            if driver is None or driver[0] not in self.removed:
                continue
            name = driver[0]
            self.removed.discard(name)
            self.revived.add(name)
            for pin in base.output_pins(name):
                output = base.instances[name].pins[pin]
                loads = []
                for load, load_pin in base.loads.get(output, []):
                    if base.kind(load) == "physical":
                        self.removed.discard(load)
                    elif load not in self.removed and (load, load_pin) not in self.dead_pins:
                        loads.append(load)
                self.room[output] = MAX_FANOUT - len(loads) - len(base.port_of_net.get(output, []))
            for pin in base.input_pins(name):
                source = base.instances[name].pins[pin]
                if source in self.room:
                    self.room[source] -= 1
                stack.append(source)

    def build(self, name):
        if name in self.new_cells:
            return
        patched = self.patched
        instance = patched.instances[name]
        kind = patched.kind(name)
        if kind == "flop":
            master = instance.master.replace("sg13g2_df", "sg13g2_sdf")
            if master not in patched.library:
                raise Failure(f"no scan twin for {instance.master}")
            new_name = patched.odb_name[name]
        elif kind == "gate":
            master = instance.master
            new_name = patched.odb_name[name]
        else:
            self.cell_count += 1
            master = instance.master
            new_name = f"{self.prefix}_cell{self.cell_count}"
        self.new_cells[name] = {"name": new_name, "master": master, "kind": kind, "inputs": {}, "outputs": {}}
        for pin in patched.output_pins(name):
            self.new_cells[name]["outputs"][pin] = self.new_net(instance.pins[pin])
        clocks = patched.clock_pins(name)
        for pin in patched.input_pins(name):
            if pin in clocks:
                continue
            self.new_cells[name]["inputs"][pin] = instance.pins[pin]
            self.resolve(instance.pins[pin])

    def drive_port(self, port):
        net = self.patched.ports[port][1]
        driver = self.patched.driver(net)
        if driver is not None and (self.patched.kind(driver[0]) == "logic" or driver[0] in self.added_registers):
            self.build(driver[0])
            return
        # The port now repeats a net that the base has: buffer it
        self.resolve(net)
        self.cell_count += 1
        buffer = f"{self.prefix}_cell{self.cell_count}"
        self.new_cells[buffer] = {"name": buffer, "master": "sg13g2_buf_1", "kind": "logic",
                                  "inputs": {"A": net}, "outputs": {"X": ("base", self.base.ports[port][1])}}

    # Places, leaf choices, clock leaves and scan
    def place(self):
        base = self.base
        self.consumers = defaultdict(list)
        for cell_key, cell in self.new_cells.items():
            for pin, net in cell["inputs"].items():
                self.consumers[net].append(("new", cell_key, pin))
        for key in self.changed:
            if key[0] != "port":
                self.consumers[self.patched_ends[key]].append(("base", key[0], key[1]))
        positions = {}
        fixed = []
        for net, users in self.consumers.items():
            for side, owner, pin in users:
                if side == "base":
                    fixed.append(base.instances[owner].centre())
        for key in self.changed:
            if key[0] == "port":
                fixed.append(self.port_place(key[1]))
        if not fixed:
            raise Failure("the change has no fixed point to place it by")
        middle = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))
        for cell_key in self.new_cells:
            positions[cell_key] = middle
        self.choice = {}
        for round_number in range(4):
            self.choose_leaves(positions)
            self.choose_clocks(positions)
            self.clock_source = {}
            for cell_key, cell in self.new_cells.items():
                for pin, (side, net) in cell["outputs"].items():
                    if side == "new":
                        self.clock_source[net] = cell_key
            for _ in range(40):
                positions.update(cluster(self, positions))
        self.positions = positions

    def port_place(self, port):
        net = self.base.ports[port][1]
        users = [self.base.instances[name].centre() for name, _ in self.base.loads.get(net, []) + self.base.drivers.get(net, [])]
        return users[0] if users else (0, 0)

    def choose_leaves(self, positions):
        base = self.base
        room = dict(self.room)
        self.choice = {}
        for net, candidates in sorted(self.matched.items()):
            for side, owner, pin in self.consumers.get(net, []):
                where = positions[owner] if side == "new" else base.instances[owner].centre()
                best = None
                for candidate in candidates:
                    driver = base.driver(candidate)
                    if driver is None:
                        place = self.port_place(base.input_port(candidate))
                        delay = 0
                    else:
                        place = base.instances[driver[0]].centre()
                        delay = 1000 * base.units if "dlygate" in base.instances[driver[0]].master else 0
                    full = room.get(candidate, 0) <= 0
                    score = (full, distance(place, where) + delay)
                    if best is None or score < best[0]:
                        best = (score, candidate)
                room[best[1]] = room.get(best[1], 0) - 1
                self.choice[(side, owner, pin)] = best[1]

    def choose_clocks(self, positions):
        base, patched = self.base, self.patched
        if not hasattr(self, "leaves"):
            self.leaves = defaultdict(list)
            for net in self.clock:
                # Leaves of the SRAM clocks run ahead of the registers' and are left out
                loads = [load for load in base.loads.get(net, []) if base.kind(load[0]) in ("flop", "gate")
                         and load[1] in base.clock_pins(load[0])]
                if loads and len(loads) == len(base.loads.get(net, [])):
                    root = clock_root(base, net)
                    self.leaves[root].append(net)
        sinks = []
        for cell_key, cell in sorted(self.new_cells.items()):
            if cell["kind"] in ("flop", "gate") and "copy_of" not in cell:
                sinks.append((cell_key, positions[cell_key]))
        for name in self.reclocked:
            sinks.append((name, base.instances[name].centre()))
        self.clock_choice = {}
        used = defaultdict(int)
        under_gate = defaultdict(list)
        if not hasattr(self, "gate_groups"):
            self.gate_groups = {}
            self.gate_members = {}
        for key, where in sinks:
            if key in self.new_cells and self.new_cells[key]["kind"] == "gate":
                continue
            root = clock_root(patched, patched.instances[key].pins["CLK"])
            if root is not None and root[0] == "gate" and root[1] in self.new_cells:
                under_gate[root[1]].append((key, where))
                continue
            if root is None or root not in self.leaves:
                raise Failure(f"no clock leaf in the base for {key}, clocked from {root}")
            best = None
            for net in self.leaves[root]:
                driver = base.driver(net)
                place = base.instances[driver[0]].centre()
                full = len(base.loads.get(net, [])) + used[net] >= MAX_FANOUT
                score = (full, distance(place, where))
                if best is None or score < best[0]:
                    best = (score, net)
            if best[0][0]:
                raise Failure(f"every clock leaf of {root} is full")
            used[best[1]] += 1
            self.clock_choice[key] = ("base", best[1])

        # Give each group of a new gate's sinks its own copy of the gate
        # A group holds at most the fanout limit of sinks within reach of its
        # first one, so that no gated net runs across the core.
        for gate, members in sorted(under_gate.items()):
            if gate not in self.gate_groups:
                self.gate_groups[gate] = group_sinks(members, CLONE_REACH * base.units)
                for index in range(1, len(self.gate_groups[gate])):
                    original = self.new_cells[gate]
                    self.net_count += 1
                    copy = f"{gate}/copy{index}"
                    self.new_cells[copy] = {"name": f"{original['name']}_{index}", "master": original["master"],
                                            "kind": "gate", "inputs": dict(original["inputs"]), "copy_of": gate,
                                            "outputs": {"GCLK": ("new", f"{self.prefix}_gclk{self.net_count}")}}
                    for pin, net in original["inputs"].items():
                        self.consumers[net].append(("new", copy, pin))
                    positions[copy] = positions[gate]
            for index, group in enumerate(self.gate_groups[gate]):
                owner = gate if index == 0 else f"{gate}/copy{index}"
                for key in group:
                    self.clock_choice[key] = self.new_cells[owner]["outputs"]["GCLK"]
                self.gate_members[owner] = group
            for index in range(len(self.gate_groups[gate])):
                owner = gate if index == 0 else f"{gate}/copy{index}"
                root = clock_root(patched, patched.instances[gate].pins["CLK"])
                best = None
                for net in self.leaves[root]:
                    driver = base.driver(net)
                    place = base.instances[driver[0]].centre()
                    full = len(base.loads.get(net, [])) + used[net] >= MAX_FANOUT
                    score = (full, distance(place, positions[owner]))
                    if best is None or score < best[0]:
                        best = (score, net)
                if best[0][0]:
                    raise Failure(f"every clock leaf of {root} is full")
                used[best[1]] += 1
                self.clock_choice[owner] = ("base", best[1])

    # Scan chains of the base, from each scan input
    def chains(self):
        base = self.base
        successor = {}
        self.scan_source = {}
        for name, instance in base.instances.items():
            if not instance.master.startswith("sg13g2_sdf"):
                continue
            net = instance.pins.get("SCD")
            self.scan_source[name] = base.net_odb[net]
            while True:
                driver = base.driver(net)
                if driver is None:
                    port = base.input_port(net)
                    successor[("port", port)] = name
                    break
                owner, pin = driver
                if base.instances[owner].master.startswith("sg13g2_sdf"):
                    successor[("flop", owner)] = name
                    break
                inputs = base.input_pins(owner)
                if len(inputs) != 1:
                    raise Failure(f"scan path into {name} passes {base.instances[owner].master} {owner}")
                net = base.instances[owner].pins[inputs[0]]
        self.order = {}
        for port in base.ports:
            match = re.fullmatch(r"scan_in\[(\d+)\]", port)
            if not match:
                continue
            members = []
            current = successor.get(("port", port))
            while current is not None:
                members.append(current)
                current = successor.get(("flop", current))
            self.order[int(match.group(1))] = members
        say("chains: " + ", ".join(f"{index}: {len(members)}" for index, members in sorted(self.order.items())))

    def splice(self, positions):
        base, patched = self.base, self.patched
        self.scan_lines = []
        self.scan_unit = {}
        for cell_key, cell in sorted(self.new_cells.items()):
            if cell["kind"] != "flop":
                continue
            prefix = cell_key.split(".")[0]
            root = clock_port(patched, patched.instances[cell_key].pins["CLK"])
            best = None
            for index, members in self.order.items():
                for place, member in enumerate(members[:-1]):
                    if member not in base.instances or not member.startswith(prefix + ".") or member in self.removed:
                        continue
                    if members[place + 1] in self.removed:
                        continue
                    if clock_port(base, base.instances[member].pins["CLK"]) != root:
                        continue
                    score = distance(base.instances[member].centre(), positions[cell_key])
                    if best is None or score < best[0]:
                        best = (score, index, place, member, members[place + 1])
            if best is None:
                raise Failure(f"no scan flop of {prefix} on the same clock to splice {cell_key} beside")
            _, index, place, member, following = best
            self.order[index].insert(place + 1, cell_key)
            q_net = self.net_name(cell["outputs"]["Q"])
            following_name = base.odb_name[following] if following in base.instances else self.new_cells[following]["name"]
            self.scan_lines.append(("connect", cell["name"], "SCD", self.scan_source[following]))
            self.scan_lines.append(("connect", cell["name"], "SCE", base.net_odb[self.scan_enable(positions[cell_key])]))
            self.scan_lines.append(("connect", following_name, "SCD", q_net))
            self.scan_source[cell_key] = self.scan_source[following]
            self.scan_source[following] = q_net
            self.scan_unit[cell_key] = (index, member, following)
            say(f"scan: {cell_key} joins chain {index} after {member}")

    # Nearest scan enable net with room
    def scan_enable(self, where):
        base = self.base
        value = self.base_values[base.ports["scan_en"][1]]
        best = None
        for net in self.by_value.get(value, []):
            driver = base.driver(net)
            if driver is None or self.room.get(net, 0) <= 0 or "dlygate" in base.instances[driver[0]].master:
                continue
            score = distance(base.instances[driver[0]].centre(), where)
            if best is None or score < best[0]:
                best = (score, net)
        if best is None:
            raise Failure("no scan enable net has room")
        self.room[best[1]] -= 1
        return best[1]

    def net_name(self, reference):
        side, net = reference
        if side == "new":
            return net
        return self.base.net_odb.get(net, net)

    # Plan lines for the database edit
    def write(self, path):
        base = self.base
        lines = []
        for name in sorted(self.removed):
            lines.append(("remove", base.odb_name[name]))
        nets = sorted(set(self.new_nets.values()) | {cell["outputs"]["GCLK"][1] for cell in self.new_cells.values()
                                                      if "copy_of" in cell})
        for net in nets:
            lines.append(("net", net))
        for cell_key, cell in sorted(self.new_cells.items()):
            x, y = self.positions[cell_key]
            lines.append(("create", cell["name"], cell["master"], str(int(x)), str(int(y))))
        for cell_key, cell in sorted(self.new_cells.items()):
            for pin, reference in sorted(cell["outputs"].items()):
                lines.append(("connect", cell["name"], pin, self.net_name(reference)))
            for pin, net in sorted(cell["inputs"].items()):
                lines.append(("connect", cell["name"], pin, self.leaf_net(net, ("new", cell_key, pin))))
            if cell["kind"] in ("flop", "gate"):
                lines.append(("connect", cell["name"], "CLK", self.net_name(self.clock_choice[cell_key])))
        for name in self.reclocked:
            lines.append(("connect", base.odb_name[name], "CLK", self.net_name(self.clock_choice[name])))
        for key in self.changed:
            if key[0] == "port":
                continue
            name, pin = key
            if name in self.removed:
                continue
            lines.append(("connect", base.odb_name[name], pin, self.leaf_net(self.patched_ends[key], ("base", name, pin))))
        for line in self.scan_lines:
            lines.append(line)
        Path(path).write_text("".join("\t".join(line) + "\n" for line in lines))

    def leaf_net(self, net, user):
        if net in self.new_nets or net in self.port_nets:
            return self.net_name(self.new_net(net))
        if user in self.choice:
            return self.base.net_odb[self.choice[user]]
        raise Failure(f"no net chosen for {net} at {user}")


def anchors_of(plan, cell_key, positions):
    base = plan.base
    cell = plan.new_cells[cell_key]
    for pin, net in cell["inputs"].items():
        user = ("new", cell_key, pin)
        if user in plan.choice:
            driver = base.driver(plan.choice[user])
            if driver is not None:
                yield base.instances[driver[0]].centre()
        else:
            driver = plan.patched.driver(net)
            if driver is not None and driver[0] in plan.new_cells:
                yield positions[driver[0]]
    for pin, (side, net) in cell["outputs"].items():
        patched_net = plan.patched.instances[cell_key].pins[pin] if cell_key in plan.patched.instances else None
        if patched_net is None:
            continue
        for user_side, owner, user_pin in plan.consumers.get(patched_net, []):
            if user_side == "new":
                yield positions[owner]
            else:
                yield base.instances[owner].centre()
        if patched_net in plan.port_nets:
            yield plan.port_place(plan.patched.port_of_net[patched_net][0])
    choice = getattr(plan, "clock_choice", {})
    if cell["kind"] in ("flop", "gate") and cell_key in choice:
        side, net = choice[cell_key]
        if side == "base":
            yield base.instances[base.driver(net)[0]].centre()
        else:
            yield positions[plan.clock_source[net]]
    if cell["kind"] == "gate":
        for key in getattr(plan, "gate_members", {}).get(cell_key, []):
            yield positions[key] if key in plan.new_cells else base.instances[key].centre()


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


# Net ahead of the base's buffers and inverters
# A leaf's buffered copy can sit far from its register, and the cone belongs
# beside the register.
def source_net(base, net):
    for _ in range(16):
        driver = base.driver(net)
        if driver is None or base.kind(driver[0]) != "logic":
            return net
        inputs = base.input_pins(driver[0])
        if len(inputs) != 1:
            return net
        net = base.instances[driver[0]].pins[inputs[0]]
    return net


# Registers, ports and base cells that a new cell's cones start and end at
def fan_in(plan, cell_key, positions, memo):
    if cell_key in memo:
        return memo[cell_key]
    memo[cell_key] = {}
    base = plan.base
    found = {}
    for pin, net in plan.new_cells[cell_key]["inputs"].items():
        user = ("new", cell_key, pin)
        if user in plan.choice:
            leaf = source_net(base, plan.choice[user])
            driver = base.driver(leaf)
            if driver is not None:
                found[("base", driver[0])] = base.instances[driver[0]].centre()
            elif base.input_port(leaf) is not None:
                found[("port", leaf)] = plan.port_place(base.input_port(leaf))
            continue
        driver = plan.patched.driver(net)
        if driver is None or driver[0] not in plan.new_cells:
            continue
        if plan.new_cells[driver[0]]["kind"] == "logic":
            found.update(fan_in(plan, driver[0], positions, memo))
        else:
            found[("new", driver[0])] = positions[driver[0]]
    memo[cell_key] = found
    return found


def fan_out(plan, cell_key, positions, memo):
    if cell_key in memo:
        return memo[cell_key]
    memo[cell_key] = {}
    base, patched = plan.base, plan.patched
    found = {}
    for pin, (side, net) in plan.new_cells[cell_key]["outputs"].items():
        if cell_key not in patched.instances:
            for port in base.port_of_net.get(net, []):
                found[("port", port)] = plan.port_place(port)
            continue
        patched_net = patched.instances[cell_key].pins[pin]
        for user_side, owner, _ in plan.consumers.get(patched_net, []):
            if user_side == "base":
                found[("base", owner)] = base.instances[owner].centre()
            elif plan.new_cells[owner]["kind"] == "logic":
                found.update(fan_out(plan, owner, positions, memo))
            else:
                found[("new", owner)] = positions[owner]
        if patched_net in plan.port_nets:
            port = patched.port_of_net[patched_net][0]
            found[("port", port)] = plan.port_place(port)
    memo[cell_key] = found
    return found


# Place each new cell at the median of the registers its cones join
# The median, unlike the mean, keeps a cone beside its operand registers when
# one control signal or one result comes from across the core. Clock gates
# sit among their registers.
def cluster(plan, positions):
    inputs, outputs = {}, {}
    moved = {}
    for cell_key, cell in plan.new_cells.items():
        if cell["kind"] == "gate":
            points = list(anchors_of(plan, cell_key, positions))
        else:
            ends = dict(fan_in(plan, cell_key, positions, inputs))
            ends.update(fan_out(plan, cell_key, positions, outputs))
            points = list(ends.values())
        if points:
            moved[cell_key] = (median(x for x, _ in points), median(y for _, y in points))
    return moved


def update_chains(plan, source, target):
    lines = []
    for line in Path(source).read_text().splitlines():
        fields = line.split()
        index = int(fields[0])
        members = plan.order[index]
        added = sum(1 for member in members if member in plan.new_cells)
        if len(members) != int(fields[2]) + added:
            raise Failure(f"chain {index} traces {len(members)} flops, the report says {fields[2]} and {added} are added")
        fields[2] = str(len(members))
        lines.append(" ".join(fields))
    Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="dump of the base database")
    parser.add_argument("--patched", required=True, help="dump of the resynthesized netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the base")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports that the layout adds, such as scan outputs")
    arguments = parser.parse_args()

    say(f"reading {arguments.liberty}")
    library = read_liberty(arguments.liberty)
    functions = {}
    for cell in library.values():
        for pin, text in cell.function.items():
            if cell.direction.get(pin) == "output" and not cell.sequential and not cell.clock_gate:
                functions[(cell.name, pin)] = compile_function(text)

    say(f"reading {arguments.base} and {arguments.patched}")
    base = Design(arguments.base, library)
    patched = Design(arguments.patched, library)
    say(f"base: {len(base.instances)} instances, change: {len(patched.instances)} instances")

    say(f"simulating {WIDTH} patterns")
    base_values = simulate(base, functions)
    patched_values = simulate(patched, functions)

    plan = Plan(base, patched, base_values, patched_values, arguments.prefix, arguments.skip_port)
    plan.compare()
    if not plan.changed and not plan.added_registers:
        raise Failure("the change reaches no register, macro or port")
    plan.removals()
    plan.matches()
    plan.additions()
    plan.chains()
    plan.place()
    plan.splice(plan.positions)
    plan.write(arguments.plan)
    update_chains(plan, arguments.chains, arguments.chains_out)

    # Report
    counted = [name for name in base.instances if base.kind(name) != "physical" or base.instances[name].pins]
    removed_cells = sorted(plan.removed)
    added_cells = sorted(plan.new_cells)
    text = ["Late change: cells of the base database and the resynthesized netlist", ""]
    text.append(f"base instances with pins     {len(counted)}")
    text.append(f"changed endpoints            {len(plan.changed)}")
    text.append(f"registers and gates added    {len(plan.added_registers)}")
    text.append(f"registers moved to a clock   {len(plan.reclocked)}")
    text.append(f"cells removed                {len(removed_cells)}")
    text.append(f"cells added                  {len(added_cells)}")
    text.append(f"base nets reused as leaves   {len(plan.matched)}")
    text.append(f"base cells kept for the change {len(plan.revived)}")
    text.append("")
    text.append("Changed endpoints")
    text += [f"  {'/'.join(key)}" for key in plan.changed]
    text.append("")
    text.append("Registers and clock gates added")
    for name in plan.added_registers:
        cell = plan.new_cells[name]
        clock = plan.net_name(plan.clock_choice[name])
        if name in plan.scan_unit:
            index, member, following = plan.scan_unit[name]
            text.append(f"  {name}  {cell['master']}  clock {clock}  chain {index} after {member}")
        else:
            text.append(f"  {name}  {cell['master']}  clock {clock}")
    text.append("")
    text.append("Registers moved to another clock")
    text += [f"  {name}  clock {plan.net_name(plan.clock_choice[name])}" for name in plan.reclocked]
    text.append("")
    text.append("Cells removed")
    text += [f"  {name}  {base.instances[name].master}" for name in removed_cells]
    text.append("")
    text.append("Cells added")
    text += [f"  {plan.new_cells[key]['name']}  {plan.new_cells[key]['master']}  (from {key})" for key in added_cells]
    Path(arguments.report).write_text("\n".join(text) + "\n")
    say(f"== late change: {len(plan.changed)} endpoints changed, {len(added_cells)} cells added, "
        f"{len(removed_cells)} removed, {len(plan.revived)} base cells kept for it, "
        f"{len(plan.added_registers)} registers and gates added, "
        f"{len(plan.reclocked)} registers moved to another clock")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as problem:
        say(f"error: {problem}")
        sys.exit(1)
