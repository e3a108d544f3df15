#!/usr/bin/env python3
"""Scan loads of the production test: random loads, and loads aimed at the
clock gates' enable faults that the random loads miss.

The capture cycle is modelled as the scan bench applies it: test_mode high,
scan_en low, rst_n high, the other inputs low, the memories unknown, and the
four clock groups capturing in turn, so that group g sees the new values of
the groups before it. Values are three-valued (0, 1, unknown) and a fault
counts only where the bench would see a known difference.
"""

import argparse
import fnmatch
import multiprocessing
import random
import re
import subprocess
import sys
import tempfile
import threading

CAPTURE_INPUTS = {
    "test_mode": 1, "scan_en": 0, "rst_n": 1, "clk": 0, "sen_clk": 0,
    "spi_cs_n": 1, "spi_sclk": 0, "spi_mosi": 0,
}
for bus in ("sen_d0", "sen_d1"):
    for bit in range(8):
        CAPTURE_INPUTS["%s[%d]" % (bus, bit)] = 0

GROUPS = 4
TEST_INPUTS = ("test_mode", "scan_en", "rst_n")


# liberty functions

def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 0
        index = match.end() - 1
        start = index
        while True:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            rest = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", rest)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"\s*;", rest)
            nested = rest.find("pin (")
            if function and nested >= 0 and function.start() > nested:
                function = None
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        cells[name] = pins
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        node = parse_xor()
        while peek() == "+":
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() == "*" or (peek() is not None and peek() not in "+^)'"):
            if peek() == "*":
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise ValueError("unparsed function %r" % text)
    return tree


# netlist

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout"):
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            assigns.append((unescape(left), unescape(right)))
            continue
        match = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("unparsed statement: %s" % statement[:120])
        cell, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            value = pin.group(2)
            if value.startswith("{"):
                connections[pin.group(1)] = [unescape(net) for net in value[1:-1].split(",")]
            elif value:
                connections[pin.group(1)] = unescape(value)
        instances[name] = (cell, connections)
    return instances, assigns


def read_chains(path):
    registers = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        chain, position, name, group = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
        gates = fields[4].split(",") if len(fields) > 4 else []
        registers[name] = (chain, position, group, gates)
    return registers


# clauses with constants folded

class Clauses:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.cache = {}

    def new(self):
        self.count += 1
        return self.count

    def both(self, a, b):
        if a is False or b is False:
            return False
        if a is True:
            return b
        if b is True or a == b:
            return a
        if a == -b:
            return False
        key = (min(a, b), max(a, b))
        if key not in self.cache:
            out = self.new()
            self.clauses += [(-out, a), (-out, b), (out, -a, -b)]
            self.cache[key] = out
        return self.cache[key]

    def either(self, a, b):
        return negate(self.both(negate(a), negate(b)))

    def all(self, items):
        out = True
        for item in items:
            out = self.both(out, item)
        return out

    def any(self, items):
        out = False
        for item in items:
            out = self.either(out, item)
        return out


def negate(a):
    if a is True:
        return False
    if a is False:
        return True
    return -a


KNOWN_1 = (True, False)
KNOWN_0 = (False, True)
UNKNOWN = (True, True)


class Capture:
    """Three-valued capture cycle: a signal is a pair (may be 1, may be 0) of
    literals. Load bits are variables, or constants for a fixed load."""

    def __init__(self, design, clauses, load=None, variables=None, fault=None, free=()):
        self.design = design
        self.clauses = clauses
        self.load = load
        self.variables = {} if variables is None else variables
        self.values = {}
        # fault: (instance, pin, stuck value); free: "memory" makes the memory
        # outputs known, "test" the test inputs free, "inputs" the other inputs
        self.fault = fault
        self.free = set(free)
        self.fault_net = None
        if fault is not None:
            cell, pins = design.instances[fault[0]]
            if design.direction(cell, fault[1]) == "output":
                self.fault_net = pins.get(fault[1])

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = self.clauses.new()
        variable = self.variables[name]
        return (variable, -variable)

    def load_bit(self, register):
        if self.load is not None:
            value = self.load.get(register)
            if value is None:
                return UNKNOWN
            return KNOWN_1 if value else KNOWN_0
        return self.variable(register)

    def pin(self, instance, pin, time):
        fault = self.fault
        if fault is not None and fault[0] == instance and fault[1] == pin and self.fault_net is None:
            return KNOWN_1 if fault[2] else KNOWN_0
        return self.net(self.design.instances[instance][1].get(pin), time)

    def op_not(self, a):
        return (a[1], a[0])

    def op_and(self, a, b):
        c = self.clauses
        return (c.both(a[0], b[0]), c.either(a[1], b[1]))

    def op_or(self, a, b):
        c = self.clauses
        return (c.either(a[0], b[0]), c.both(a[1], b[1]))

    def op_xor(self, a, b):
        c = self.clauses
        return (c.either(c.both(a[0], b[1]), c.both(a[1], b[0])),
                c.either(c.both(a[0], b[0]), c.both(a[1], b[1])))

    def op_mux(self, select, low, high):
        return self.op_or(self.op_and(self.op_not(select), low), self.op_and(select, high))

    def evaluate(self, tree, instance, time):
        kind = tree[0]
        if kind == "const":
            return KNOWN_1 if tree[1] else KNOWN_0
        if kind == "pin":
            return self.pin(instance, tree[1], time)
        if kind == "not":
            return self.op_not(self.evaluate(tree[1], instance, time))
        left = self.evaluate(tree[1], instance, time)
        right = self.evaluate(tree[2], instance, time)
        return {"and": self.op_and, "or": self.op_or, "xor": self.op_xor}[kind](left, right)

    def net(self, net, time):
        """Value of a net just before group `time` captures."""
        if net is None:
            return UNKNOWN
        key = (net, self.design.stage(net, time))
        if key in self.values:
            return self.values[key]
        value = self.compute(net, time)
        self.values[key] = value
        return value

    def compute(self, net, time):
        design = self.design
        if net == self.fault_net:
            return KNOWN_1 if self.fault[2] else KNOWN_0
        if net in design.constants:
            port = design.input_ports.get(net)
            if port is not None and ("test" if port in TEST_INPUTS else "inputs") in self.free:
                return self.variable("input " + port)
            return KNOWN_1 if design.constants[net] else KNOWN_0
        driver = design.drivers.get(net)
        if driver is None:
            return UNKNOWN
        name, pin = driver
        cell, pins = design.instances[name]
        if name in design.chain:
            group = design.chain[name][2]
            if time <= group:
                return self.load_bit(name)
            return self.captured(name)
        if cell in design.functions and pin in design.functions[cell]:
            return self.evaluate(design.functions[cell][pin], name, time)
        if "memory" in self.free and "DOUT" in pin:
            return self.variable("memory " + net)
        return UNKNOWN

    def gate_open(self, gate, time):
        return self.op_or(self.pin(gate, "GATE", time), self.pin(gate, "SCE", time))

    def next_state(self, register):
        group = self.design.chain[register][2]
        data = self.op_mux(self.pin(register, "SCE", group), self.pin(register, "D", group),
                           self.pin(register, "SCD", group))
        reset = self.pin(register, "RESET_B", group)
        return self.op_and(reset, data)

    def observed(self, register):
        """What the unload shows of a register after the capture."""
        if self.fault is not None and self.fault[0] == register and self.fault[1] == "Q":
            return KNOWN_1 if self.fault[2] else KNOWN_0
        return self.captured(register)

    def captured(self, register):
        group = self.design.chain[register][2]
        open_ = KNOWN_1
        for gate in self.design.chain[register][3]:
            open_ = self.op_and(open_, self.gate_open(gate, group))
        return self.op_mux(open_, self.load_bit(register), self.next_state(register))

    def known(self, a, value):
        c = self.clauses
        return c.both(a[0], negate(a[1])) if value else c.both(a[1], negate(a[0]))

    def changes(self, register):
        """The register's next state is known and differs from its load."""
        c = self.clauses
        following = self.next_state(register)
        loaded = self.load_bit(register)
        return c.either(c.all([self.known(following, 1), self.known(loaded, 0)]),
                        c.all([self.known(following, 0), self.known(loaded, 1)]))

    def detects(self, gate, stuck):
        """A register behind the gate captures a changed value in one machine
        and keeps its load in the other, and the gate's other conditions are
        known."""
        c = self.clauses
        group = self.design.gate_group[gate]
        enable = self.gate_open(gate, group)
        excited = self.known(enable, 0 if stuck else 1)
        observed = []
        for register in self.design.behind[gate]:
            others = [self.known(self.gate_open(other, group), 1)
                      for other in self.design.chain[register][3] if other != gate]
            observed.append(c.all(others + [self.changes(register)]))
        return c.both(excited, c.any(observed))


class Design:
    def __init__(self, netlist, liberty, chains):
        self.instances, assigns = read_netlist(netlist)
        cells = liberty_cells(liberty)
        self.chain = read_chains(chains)
        self.cells = cells
        self.functions = {}
        self.drivers = {}
        self.constants = {}
        self.input_ports = {}
        self.output_nets = {}
        self.loads = {}
        self.memory_inputs = set()
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell, {})
            if cell.startswith("sg13g2_IOPad"):
                if "p2c" in pins and "pad" in pins:
                    port = pins["pad"]
                    if port in CAPTURE_INPUTS:
                        self.constants[pins["p2c"]] = CAPTURE_INPUTS[port]
                        self.input_ports[pins["p2c"]] = port
                if "c2p" in pins and "pad" in pins:
                    self.output_nets[pins["pad"]] = pins["c2p"]
                continue
            for pin, (direction, function) in library.items():
                if direction == "input" and isinstance(pins.get(pin), str):
                    self.loads.setdefault(pins[pin], []).append((name, pin))
            if cell not in self.functions:
                functions = {}
                for pin, (direction, function) in library.items():
                    if direction == "output" and function is not None and "IQ" not in function \
                            and "int_GATE" not in function:
                        functions[pin] = parse_function(function)
                self.functions[cell] = functions
            for pin, (direction, function) in library.items():
                if direction == "output" and isinstance(pins.get(pin), str):
                    self.drivers[pins[pin]] = (name, pin)
            if not library:
                # macros: every output is unknown in test mode
                for pin, nets in pins.items():
                    for net in nets if isinstance(nets, list) else [nets]:
                        if "DOUT" in pin:
                            self.drivers[net] = (name, pin)
                        else:
                            self.memory_inputs.add(net)
        for left, right in assigns:
            if right in ("1'b1", "1'b0"):
                self.constants[left] = int(right[-1])
        self.behind = {}
        for register, (chain, position, group, gates) in self.chain.items():
            for gate in gates:
                self.behind.setdefault(gate, []).append(register)
        self.gate_group = {}
        for gate, registers in self.behind.items():
            groups = {self.chain[register][2] for register in registers}
            if len(groups) != 1:
                raise ValueError("clock gate %s feeds several groups" % gate)
            self.gate_group[gate] = groups.pop()
        self.cone_groups = {}

    def direction(self, cell, pin):
        return self.cells.get(cell, {}).get(pin, ("", None))[0]

    def observers(self, instance, pin):
        """Chain registers whose capture a fault on the pin can change, and
        output ports that it can reach, through logic and through registers
        that capture before others."""
        registers = set()
        ports = set()
        memories = set()
        cell, pins = self.instances[instance]
        if self.direction(cell, pin) == "output":
            queue = [pins.get(pin)]
        elif instance in self.chain:
            registers.add(instance)
            queue = [pins.get("Q")]
        elif instance in self.behind:
            registers.update(self.behind[instance])
            queue = [self.instances[register][1].get("Q") for register in self.behind[instance]]
        else:
            queue = [net for out, (direction, function) in self.cells.get(cell, {}).items()
                     if direction == "output" and out in self.functions.get(cell, {})
                     for net in [pins.get(out)] if isinstance(net, str)]
        output_ports = {net: port for port, net in self.output_nets.items()}
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in output_ports:
                ports.add(output_ports[net])
            if net in self.memory_inputs:
                memories.add(net)
            for name, load_pin in self.loads.get(net, []):
                load_cell, load_pins = self.instances[name]
                if name in self.chain:
                    if load_pin != "CLK" and name not in registers:
                        registers.add(name)
                        queue.append(load_pins.get("Q"))
                elif name in self.behind:
                    if load_pin in ("GATE", "SCE"):
                        for register in self.behind[name]:
                            if register not in registers:
                                registers.add(register)
                                queue.append(self.instances[register][1].get("Q"))
                else:
                    for out in self.functions.get(load_cell, {}):
                        queue.append(load_pins.get(out))
        return registers, ports, memories

    def groups(self, net):
        """Groups of the chain registers in the net's combinational fan-in."""
        if net in self.cone_groups:
            return self.cone_groups[net]
        self.cone_groups[net] = frozenset()
        found = set()
        driver = self.drivers.get(net)
        if driver is not None and net not in self.constants:
            name, pin = driver
            cell, pins = self.instances[name]
            if name in self.chain:
                found.add(self.chain[name][2])
            elif cell in self.functions and pin in self.functions[cell]:
                for source in function_pins(self.functions[cell][pin]):
                    found |= self.groups(pins.get(source))
        self.cone_groups[net] = frozenset(found)
        return self.cone_groups[net]

    def stage(self, net, time):
        """Two times give one value when no group of the cone captures
        between them."""
        return sum(1 for group in self.groups(net) if group < time)


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    pins = set()
    for child in tree[1:]:
        pins |= function_pins(child)
    return pins


# loads as files: line 8 p + k holds load p of chain k, position j + 1 in bit j

def write_loads(path, loads, lengths, header):
    longest = max(lengths)
    with open(path, "w") as out:
        for line in header:
            out.write("// %s\n" % line)
        for index, load in enumerate(loads):
            out.write("// load %d\n" % index)
            for chain in range(8):
                bits = ["0"] * longest
                for position in range(1, lengths[chain] + 1):
                    bits[longest - position] = "1" if load[(chain, position)] else "0"
                out.write("".join(bits) + "\n")


def read_loads(path, lengths):
    longest = max(lengths)
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
    if len(lines) % 8:
        raise ValueError("%s: %d lines, not a multiple of 8" % (path, len(lines)))
    loads = []
    for start in range(0, len(lines), 8):
        load = {}
        for chain in range(8):
            bits = lines[start + chain]
            if len(bits) != longest or set(bits) - set("01"):
                raise ValueError("%s: load %d chain %d is not %d bits" % (path, start // 8, chain, longest))
            for position in range(1, lengths[chain] + 1):
                load[(chain, position)] = bits[longest - position] == "1"
        loads.append(load)
    return loads


def care_bits(design, fault, bits):
    """The bits of a solution that the detection needs: the others are left
    unknown, in groups of 32 and then one at a time, as long as the fault is
    still detected with them unknown."""

    def detects(load):
        return Capture(design, Clauses(), load).detects(*fault) is True

    if not detects(bits):
        raise RuntimeError("%s stuck-at-%d: solution not confirmed" % fault)
    kept = dict(bits)
    names = sorted(bits)
    for start in range(0, len(names), 32):
        chunk = names[start:start + 32]
        trial = {name: value for name, value in kept.items() if name not in chunk}
        if detects(trial):
            kept = trial
            continue
        for name in chunk:
            trial = dict(kept)
            del trial[name]
            if detects(trial):
                kept = trial
    return kept


def solve(clauses, units):
    with tempfile.NamedTemporaryFile("w", suffix=".cnf") as handle:
        rows = clauses.clauses
        handle.write("p cnf %d %d\n" % (clauses.count, len(rows) + len(units)))
        for row in rows:
            handle.write(" ".join(map(str, row)) + " 0\n")
        for unit in units:
            handle.write("%d 0\n" % unit)
        handle.flush()
        result = subprocess.run(["z3", "-dimacs", handle.name], capture_output=True, text=True)
    lines = result.stdout.split("\n")
    if lines[0].strip() == "s UNSATISFIABLE":
        return None
    if lines[0].strip() != "s SATISFIABLE":
        raise RuntimeError("solver: %s %s" % (result.stdout[:200], result.stderr[:200]))
    model = set()
    for line in lines[1:]:
        if line.startswith("v "):
            model |= {int(word) for word in line.split()[1:] if word != "0"}
    return model


def differ(clauses, capture, good, bad):
    return clauses.either(clauses.both(capture.known(good, 1), capture.known(bad, 0)),
                          clauses.both(capture.known(good, 0), capture.known(bad, 1)))


def detectable(design, fault, free=(), ports=False):
    """Whether some load shows the fault in the unload, or with ports, at an
    output after the load."""
    clauses = Clauses()
    variables = {}
    good = Capture(design, clauses, variables=variables, free=free)
    bad = Capture(design, clauses, variables=variables, fault=fault, free=free)
    registers, reached, memories = design.observers(fault[0], fault[1])
    if fault[0] in design.chain:
        registers.add(fault[0])
    terms = [differ(clauses, good, good.observed(register), bad.observed(register)) for register in sorted(registers)]
    if ports:
        terms += [differ(clauses, good, good.net(design.output_nets[port], 0), bad.net(design.output_nets[port], 0))
                  for port in sorted(reached)]
    goal = clauses.any(terms)
    if goal is True or goal is False:
        return goal
    return solve(clauses, [goal]) is not None


def clock_nets(design):
    """Nets of the clock network: fan-in of every clock pin, through cells
    other than registers, leaving out select inputs."""
    nets = set()
    queue = [pins.get("CLK") for cell, pins in design.instances.values() if "CLK" in pins]
    while queue:
        net = queue.pop()
        if net is None or not isinstance(net, str) or net in nets:
            continue
        nets.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] in design.chain:
            continue
        cell, pins = design.instances[driver[0]]
        for pin, (direction, function) in design.cells.get(cell, {}).items():
            if direction == "input" and not pin.startswith("S"):
                queue.append(pins.get(pin))
    return nets


def classify(design, faults, jobs):
    """Cause of each fault that the pattern set leaves undetected."""
    clocks = clock_nets(design)
    scan_clocks = set()
    for port in ("scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"):
        for name, (cell, pins) in design.instances.items():
            if cell.startswith("sg13g2_IOPad") and pins.get("pad") == port:
                scan_clocks.add(pins.get("p2c"))
    reach = set()
    queue = list(scan_clocks)
    while queue:
        net = queue.pop()
        if net in reach:
            continue
        reach.add(net)
        for name, pin in design.loads.get(net, []):
            cell, pins = design.instances[name]
            if name in design.chain or pin.startswith("S"):
                continue
            for out in design.functions.get(cell, {}):
                queue.append(pins.get(out))
            if "GCLK" in pins:
                queue.append(pins.get("GCLK"))
    global CLASSIFY
    CLASSIFY = (design, clocks, reach)
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        causes = pool.map(cause_of, faults, chunksize=1)
    return list(zip(faults, causes))


def cause_of(fault):
    design, clocks, reach = CLASSIFY
    cell, pins = design.instances[fault[0]]
    net = pins.get(fault[1])
    outputs = [pins.get(pin) for pin in design.functions.get(cell, {})]
    if fault[1] in ("CLK", "GCLK") or net in clocks or any(out in clocks for out in outputs):
        if net in reach:
            return "clock path from the scan clocks"
        return "test-mode logic (functional clock or its selection)"
    registers, ports, memories = design.observers(fault[0], fault[1])
    if not registers and not ports:
        return "memory shadow (reaches memory inputs only)" if memories else "redundant logic (reaches no register)"
    if detectable(design, fault):
        return "random-resistant"
    if detectable(design, fault, free=("memory",)):
        return "memory shadow"
    if detectable(design, fault, free=("memory", "test")):
        return "test-mode logic"
    if detectable(design, fault, free=("memory", "test", "inputs"), ports=True):
        return "pad logic"
    return "redundant logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain map from the chain trace")
    parser.add_argument("--netlist")
    parser.add_argument("--liberty")
    parser.add_argument("--gates", help="clock gate list from the chain trace")
    parser.add_argument("--random", type=int, default=64, help="random loads")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skip", default="u_core.ring_*.u_capture_gate.*,u_core.state_*.u_capture_gate.*",
                        help="gates left to BIST, as patterns")
    parser.add_argument("--random-out")
    parser.add_argument("--targeted-out", help="without it, only the random loads are written")
    parser.add_argument("--report")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--classify", help="faults left undetected, a line each: instance pin stuck value")
    args = parser.parse_args()

    if args.classify:
        design = Design(args.netlist, args.liberty, args.chains)
        faults = []
        for line in open(args.classify):
            if line.strip():
                instance, pin, stuck = line.split()[:3]
                faults.append((instance, pin, int(stuck)))
        for (instance, pin, stuck), cause in classify(design, faults, args.jobs):
            print("%s %s stuck-at-%d: %s" % (instance, pin, stuck, cause))
        return 0

    if args.random_out is None:
        raise ValueError("--random-out is needed without --classify")
    lengths = [0] * 8
    by_place = {}
    for register, (chain, position, group, gates) in read_chains(args.chains).items():
        lengths[chain] = max(lengths[chain], position)
        by_place[(chain, position)] = register
    if sorted(by_place) != sorted((chain, position) for chain in range(8)
                                  for position in range(1, lengths[chain] + 1)):
        raise ValueError("%s: chain positions are not contiguous" % args.chains)

    # random loads, and the faults that each detects in the model
    generator = random.Random(args.seed)
    random_loads = []
    for _ in range(args.random):
        random_loads.append({place: generator.random() < 0.5 for place in by_place})
    write_loads(args.random_out, random_loads, lengths,
                ["generated by scripts/scan_loads.py: %d random loads, seed %d" % (args.random, args.seed)])
    print("loads: %d random loads, seed %d, chains of %s registers" % (args.random, args.seed,
                                                                        " ".join(map(str, lengths))))
    if args.targeted_out is None:
        return 0
    if None in (args.netlist, args.liberty, args.gates, args.report):
        raise ValueError("targeted loads need --netlist, --liberty, --gates and --report")
    design = Design(args.netlist, args.liberty, args.chains)
    gates = [line.split()[0] for line in open(args.gates) if line.strip()]

    def left_to_bist(gate):
        return any(fnmatch.fnmatchcase(gate, pattern) for pattern in args.skip.split(","))

    faults = [(gate, stuck) for gate in gates for stuck in (0, 1)
              if gate in design.behind and not left_to_bist(gate)]
    skipped = [(gate, stuck) for gate in gates for stuck in (0, 1)
               if gate not in design.behind or left_to_bist(gate)]


    def fixed_capture(load_places):
        return Capture(design, Clauses(), {by_place[place]: value for place, value in load_places.items()})

    def detected_by(load_places, fault):
        return fixed_capture(load_places).detects(*fault) is True

    random_captures = [fixed_capture(load) for load in random_loads]
    report = []
    remaining = []
    for fault in faults:
        hits = [index for index, capture in enumerate(random_captures) if capture.detects(*fault) is True]
        if hits:
            report.append("%s stuck-at-%d: random load %d (%d of %d)" % (fault[0], fault[1], hits[0], len(hits),
                                                                         len(random_loads)))
        else:
            remaining.append(fault)
    print("model: %d faults, %d detected by the random loads, %d left" % (len(faults), len(faults) - len(remaining),
                                                                             len(remaining)))

    # one solution a fault, packed into loads where their bits agree
    targeted = []
    proofs = []
    for fault in remaining:
        clauses = Clauses()
        capture = Capture(design, clauses)
        goal = capture.detects(*fault)
        if goal is False:
            proofs.append((fault, "never detected, folded to constant false"))
            continue
        units = [] if goal is True else [goal]
        model = solve(clauses, units)
        if model is None:
            proofs.append((fault, "no load detects it (unsatisfiable over %d load bits)" % len(capture.variables)))
            continue
        wanted = care_bits(design, fault, {register: variable in model
                                           for register, variable in capture.variables.items()})
        placed = None
        for index, (bits, members) in enumerate(targeted):
            if all(bits.get(register, value) == value for register, value in wanted.items()):
                placed = index
                break
        if placed is None:
            for index, (bits, members) in enumerate(targeted):
                fixed = [variable if bits[register] else -variable
                         for register, variable in capture.variables.items() if register in bits]
                retry = solve(clauses, units + fixed)
                if retry is not None:
                    wanted = care_bits(design, fault, {register: variable in retry
                                                       for register, variable in capture.variables.items()})
                    if all(bits.get(register, value) == value for register, value in wanted.items()):
                        placed = index
                        break
        if placed is None:
            targeted.append(({}, []))
            placed = len(targeted) - 1
        targeted[placed][0].update(wanted)
        targeted[placed][1].append(fault)

    # fill the free bits and check each load in the model
    loads = []
    failures = 0
    for index, (bits, members) in enumerate(targeted):
        load = {}
        for place, register in by_place.items():
            load[place] = bits[register] if register in bits else generator.random() < 0.5
        loads.append(load)
        for fault in members:
            ok = detected_by(load, fault)
            failures += not ok
            report.append("%s stuck-at-%d: targeted load %d%s" % (fault[0], fault[1], index,
                                                                  "" if ok else " (MODEL CHECK FAILED)"))
    for fault, reason in proofs:
        report.append("%s stuck-at-%d: untestable, %s" % (fault[0], fault[1], reason))
    for fault in skipped:
        report.append("%s stuck-at-%d: not targeted (%s)" % (fault[0], fault[1],
                                                             "no chain register" if fault[0] not in design.behind
                                                             else "left to BIST"))
    write_loads(args.targeted_out, loads, lengths,
                ["generated by scripts/scan_loads.py from the routed netlist and its chain map:",
                 "%d loads aimed at %d enable faults that %d random loads (seed %d) miss in the model" %
                 (len(loads), len(remaining) - len(proofs), args.random, args.seed)])
    with open(args.report, "w") as out:
        out.write("\n".join(sorted(report)) + "\n")
    print("model: %d targeted loads for %d faults, %d untestable, %d skipped, %d model checks failed" %
          (len(loads), len(remaining) - len(proofs), len(proofs), len(skipped), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
