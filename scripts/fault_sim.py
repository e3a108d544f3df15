#!/usr/bin/env python3
"""Stuck-at fault simulation of the whole pin fault list in the capture model
of scan_loads.py, pattern-parallel and event-driven from each fault site.

A fault is first judged in the chain test, then in the captures of the load
set, as the netlist fault bench applies them. Values are three-valued, kept as
two masks over the patterns (may be 1, may be 0), and a fault counts only
where both machines are known and differ.
"""

import argparse
import heapq
import multiprocessing
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_loads  # noqa: E402
import stuck_faults  # noqa: E402

GROUPS = 4
STEP_LIMIT = 64     # changed registers stepped together in the chain test
SCAN_CLOCKS = ("scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3")
REGISTER_PINS = ("D", "SCD", "SCE", "RESET_B")


# three-valued operators on (may be 1, may be 0) masks, as generated code

def expression(tree, names):
    """Code for the two masks of a liberty function. The kit's multiplexer
    keeps a known output under an unknown select when both data inputs agree,
    so that pattern gets the exact form."""
    kind = tree[0]
    if kind == "const":
        return ("M", "0") if tree[1] else ("0", "M")
    if kind == "pin":
        return names[tree[1]]
    if kind == "not":
        one, zero = expression(tree[1], names)
        return zero, one
    if kind == "or" and tree[1][0] == "and" and tree[2][0] == "and":
        left, right = tree[1], tree[2]
        for low, select_low in ((left[1], left[2]), (left[2], left[1])):
            for high, select_high in ((right[1], right[2]), (right[2], right[1])):
                if select_low[0] == "not" and select_low[1] == select_high and select_high[0] == "pin":
                    s1, s0 = names[select_high[1]]
                    a1, a0 = expression(low, names)
                    b1, b0 = expression(high, names)
                    return ("((%s & %s) | (%s & %s))" % (s0, a1, s1, b1),
                            "((%s & %s) | (%s & %s))" % (s0, a0, s1, b0))
    a1, a0 = expression(tree[1], names)
    b1, b0 = expression(tree[2], names)
    if kind == "and":
        return "(%s & %s)" % (a1, b1), "(%s | %s)" % (a0, b0)
    if kind == "or":
        return "(%s | %s)" % (a1, b1), "(%s & %s)" % (a0, b0)
    if kind == "xor":
        return ("((%s & %s) | (%s & %s))" % (a1, b0, a0, b1),
                "((%s & %s) | (%s & %s))" % (a1, b1, a0, b0))
    raise ValueError("function node %r" % (kind,))


def compile_function(tree, pins):
    names = {pin: ("a%d" % index, "b%d" % index) for index, pin in enumerate(pins)}
    one, zero = expression(tree, names)
    arguments = ", ".join("a%d, b%d" % (index, index) for index in range(len(pins)))
    source = "def evaluate(M, %s):\n    return (%s, %s)\n" % (arguments, one, zero)
    scope = {}
    exec(source, scope)
    return scope["evaluate"]


def gate_function(M, clock1, clock0, gate1, gate0, enable1, enable0):
    # clock gate as its enable would pass the clock: CLK & (GATE | SCE)
    open1 = gate1 | enable1
    open0 = gate0 & enable0
    return clock1 & open1, clock0 | open0


# the design as a graph of nets and cells

class Model:
    def __init__(self, netlist, liberty, chains):
        design = scan_loads.Design(netlist, liberty, chains)
        self.design = design
        self.net_id = {}
        self.net_name = []
        self.cells = []          # (instance, out net, function, input nets, input pins)
        self.cell_of = {}        # instance -> cell index
        compiled = {}

        def net(name):
            if name not in self.net_id:
                self.net_id[name] = len(self.net_name)
                self.net_name.append(name)
            return self.net_id[name]

        for name, (cell, pins) in design.instances.items():
            if name in design.chain:
                continue
            if cell.startswith("sg13g2_slgcp"):
                inputs = ("CLK", "GATE", "SCE")
                self.cell_of[name] = len(self.cells)
                self.cells.append((name, net(pins["GCLK"]), gate_function,
                                   [net(pins[pin]) if isinstance(pins.get(pin), str) else None for pin in inputs],
                                   inputs))
                continue
            functions = design.functions.get(cell, {})
            if not functions:
                continue
            if len(functions) != 1:
                raise ValueError("%s: cell %s has %d outputs" % (name, cell, len(functions)))
            out_pin, tree = next(iter(functions.items()))
            if not isinstance(pins.get(out_pin), str):
                continue
            inputs = tuple(sorted(scan_loads.function_pins(tree)))
            key = (cell, out_pin)
            if key not in compiled:
                compiled[key] = compile_function(tree, inputs)
            self.cell_of[name] = len(self.cells)
            self.cells.append((name, net(pins[out_pin]), compiled[key],
                               [net(pins[pin]) if isinstance(pins.get(pin), str) else None for pin in inputs],
                               inputs))

        # registers in chain order
        self.registers = sorted(design.chain, key=lambda name: design.chain[name][:2])
        self.register_index = {name: index for index, name in enumerate(self.registers)}
        self.register_group = [design.chain[name][2] for name in self.registers]
        self.register_place = [design.chain[name][:2] for name in self.registers]
        self.register_q = []
        self.register_pins = []
        self.register_clock = []
        for name in self.registers:
            pins = design.instances[name][1]
            self.register_q.append(net(pins["Q"]))
            self.register_pins.append(tuple(net(pins[pin]) if isinstance(pins.get(pin), str) else None
                                            for pin in REGISTER_PINS))
            self.register_clock.append(net(pins["CLK"]) if isinstance(pins.get("CLK"), str) else None)
        self.register_gates = [[self.cell_of[gate] for gate in design.chain[name][3]] for name in self.registers]
        self.lengths = [0] * 8
        for chain, position in self.register_place:
            self.lengths[chain] = max(self.lengths[chain], position)

        # loads of each net: cells, register pins, gate pins
        self.fanout_cells = [[] for _ in self.net_name]
        self.fanout_registers = [set() for _ in self.net_name]
        for index, (name, out, function, inputs, pins) in enumerate(self.cells):
            for net_index in inputs:
                if net_index is not None:
                    self.fanout_cells[net_index].append(index)
        for index, nets in enumerate(self.register_pins):
            for net_index in nets:
                if net_index is not None:
                    self.fanout_registers[net_index].add(index)
        self.registers_behind = {}
        for index, gates in enumerate(self.register_gates):
            for gate in gates:
                self.registers_behind.setdefault(gate, []).append(index)
        self.clock_registers = [[] for _ in self.net_name]
        for index, clock in enumerate(self.register_clock):
            if clock is not None:
                self.clock_registers[clock].append(index)

        # levels, with every cell after the cells that drive its inputs
        driver = {}
        for index, (name, out, function, inputs, pins) in enumerate(self.cells):
            driver[out] = index
        self.driver = driver
        level = [None] * len(self.cells)
        for start in range(len(self.cells)):
            if level[start] is not None:
                continue
            stack = [(start, 0)]
            while stack:
                index, state = stack.pop()
                if level[index] is not None:
                    continue
                inputs = [driver[n] for n in self.cells[index][3] if n is not None and n in driver]
                if state == 0:
                    stack.append((index, 1))
                    for other in inputs:
                        if level[other] is None:
                            stack.append((other, 0))
                else:
                    level[index] = 1 + max([level[other] for other in inputs], default=0)
                    if any(level[other] is None for other in inputs):
                        raise ValueError("combinational loop through %s" % self.cells[index][0])
        self.level = level
        self.order = sorted(range(len(self.cells)), key=lambda index: level[index])

        # inputs at the pads
        self.port_net = {}
        for name, (cell, pins) in design.instances.items():
            if cell.startswith("sg13g2_IOPad") and "p2c" in pins and "pad" in pins:
                self.port_net[pins["pad"]] = net(pins["p2c"])
            if cell.startswith("sg13g2_IOPad") and "c2p" in pins and "pad" in pins:
                self.port_net[pins["pad"]] = net(pins["c2p"])
        self.constant_nets = {self.net_id[name]: value for name, value in design.constants.items()
                              if name in self.net_id and name not in design.input_ports}

    # evaluation of the whole network

    def settle(self, one, zero, mask):
        for index in self.order:
            name, out, function, inputs, pins = self.cells[index]
            arguments = []
            for net_index in inputs:
                if net_index is None:
                    arguments += [mask, mask]
                else:
                    arguments += [one[net_index], zero[net_index]]
            one[out], zero[out] = function(mask, *arguments)

    def start_values(self, mask, ports):
        one = [mask] * len(self.net_name)
        zero = [mask] * len(self.net_name)
        for net_index, value in self.constant_nets.items():
            one[net_index], zero[net_index] = (mask, 0) if value else (0, mask)
        for port, value in ports.items():
            net_index = self.port_net[port]
            one[net_index], zero[net_index] = value
        return one, zero


def constant(value, mask):
    return (mask, 0) if value else (0, mask)


# fault sites

class Site:
    """Where a fault acts: a net held at a value, a cell input, a register or
    clock gate pin."""

    def __init__(self, model, instance, pin, stuck):
        self.instance, self.pin, self.stuck = instance, pin, stuck
        design = model.design
        cell, pins = design.instances[instance]
        self.net = None
        self.cell_input = None
        self.register_pin = None
        self.observed_register = None
        direction = design.direction(cell, pin)
        if direction == "output" or (instance in design.chain and pin == "Q"):
            name = pins.get(pin)
            self.net = model.net_id.get(name) if isinstance(name, str) else None
            if instance in design.chain and pin == "Q":
                self.observed_register = model.register_index[instance]
        elif instance in design.chain:
            index = model.register_index[instance]
            if pin == "CLK":
                self.register_pin = (index, "CLK")
            else:
                self.register_pin = (index, REGISTER_PINS.index(pin))
        elif instance in model.cell_of:
            cell_index = model.cell_of[instance]
            cell_pins = model.cells[cell_index][4]
            if pin in cell_pins:
                self.cell_input = (cell_index, cell_pins.index(pin))
            else:
                self.cell_input = None
        self.known = self.net is not None or self.cell_input is not None or self.register_pin is not None


def propagate(model, values, mask, changed, site, relevant):
    """Faulty values at one time: changed holds the nets that already differ
    (the site and registers that captured earlier). Cells outside relevant
    are not followed."""
    one, zero = values
    faulty = dict(changed)
    queue = []
    queued = set()

    def follow(cell_index):
        if cell_index not in queued and (relevant is None or relevant[cell_index]):
            queued.add(cell_index)
            heapq.heappush(queue, (model.level[cell_index], cell_index))

    for net_index in changed:
        for cell_index in model.fanout_cells[net_index]:
            follow(cell_index)
    if site.cell_input is not None:
        follow(site.cell_input[0])
    while queue:
        level, cell_index = heapq.heappop(queue)
        name, out, function, inputs, pins = model.cells[cell_index]
        if out in changed:
            continue
        arguments = []
        for position, net_index in enumerate(inputs):
            if site.cell_input is not None and site.cell_input == (cell_index, position):
                arguments += constant(site.stuck, mask)
            elif net_index is None:
                arguments += [mask, mask]
            elif net_index in faulty:
                arguments += faulty[net_index]
            else:
                arguments += [one[net_index], zero[net_index]]
        value = function(mask, *arguments)
        if value != (one[out], zero[out]):
            faulty[out] = value
            for other in model.fanout_cells[out]:
                follow(other)
    return faulty


def differences(good, bad, mask):
    """Known differences and unknown-only differences of two values."""
    g1, g0 = good
    b1, b0 = bad
    known_good_1 = g1 & ~g0
    known_good_0 = g0 & ~g1
    known_bad_1 = b1 & ~b0
    known_bad_0 = b0 & ~b1
    known = (known_good_1 & known_bad_0) | (known_good_0 & known_bad_1)
    unknown = ((g1 ^ b1) | (g0 ^ b0)) & mask & ~known
    return known, unknown


def mux(select, low, high):
    s1, s0 = select
    return (s0 & low[0]) | (s1 & high[0]), (s0 & low[1]) | (s1 & high[1])


def both(a, b):
    return a[0] & b[0], a[1] | b[1]


def either(a, b):
    return a[0] | b[0], a[1] & b[1]


# the three machines of the test

class Capture:
    """The captures of a load set: loads[r] is a mask of the patterns that
    load r with 1."""

    def __init__(self, model, loads, count):
        self.model = model
        self.count = count
        mask = (1 << count) - 1
        self.mask = mask
        self.before = [(loads[r], mask & ~loads[r]) for r in range(len(model.registers))]
        ports = {port: constant(value, mask) for port, value in scan_loads.CAPTURE_INPUTS.items()
                 if port in model.port_net}
        after = list(self.before)
        self.values = []
        by_group = [[r for r in range(len(model.registers)) if model.register_group[r] == g] for g in range(GROUPS)]
        for time_index in range(GROUPS + 1):
            one, zero = model.start_values(mask, ports)
            for register, q in enumerate(model.register_q):
                one[q], zero[q] = after[register] if model.register_group[register] < time_index else self.before[register]
            model.settle(one, zero, mask)
            self.values.append((one, zero))
            if time_index < GROUPS:
                for register in by_group[time_index]:
                    after[register] = self.next_value(register, time_index, {}, None)
        self.after = after

    def pin_value(self, net_index, time_index, faulty):
        if net_index is None:
            return self.mask, self.mask
        if net_index in faulty:
            return faulty[net_index]
        one, zero = self.values[time_index]
        return one[net_index], zero[net_index]

    def next_value(self, register, time_index, faulty, site, before=None):
        model = self.model
        mask = self.mask
        pins = []
        for position, net_index in enumerate(model.register_pins[register]):
            if site is not None and site.register_pin == (register, position):
                pins.append(constant(site.stuck, mask))
            else:
                pins.append(self.pin_value(net_index, time_index, faulty))
        data, scan_data, scan_enable, reset = pins
        following = both(reset, mux(scan_enable, data, scan_data))
        opened = (mask, 0)
        for gate in model.register_gates[register]:
            clock_net, gate_net, enable_net = model.cells[gate][3]
            values = []
            for position, net_index in ((1, gate_net), (2, enable_net)):
                if site is not None and site.cell_input == (gate, position):
                    values.append(constant(site.stuck, mask))
                else:
                    values.append(self.pin_value(net_index, time_index, faulty))
            opened = both(opened, either(values[0], values[1]))
        held = self.before[register] if before is None else before
        return mux(opened, held, following)


class ShiftTest:
    """The chain test: 0011 repeating, a quarter period later in every chain,
    for twice the longest chain, with the registers reset by rst_n first or
    unknown where their reset pin is tied."""

    def __init__(self, model, initial):
        self.model = model
        longest = max(model.lengths)
        self.cycles = 2 * longest
        mask = (1 << self.cycles) - 1
        self.mask = mask
        patterns = []
        for chain in range(8):
            bits = 0
            for cycle in range(self.cycles):
                if ((cycle + chain) >> 1) & 1:
                    bits |= 1 << cycle
            patterns.append(bits)
        self.patterns = patterns
        by_place = {place: r for r, place in enumerate(model.register_place)}
        self.by_place = by_place
        after = [None] * len(model.registers)
        before = [None] * len(model.registers)
        for chain in range(8):
            one, zero = patterns[chain], mask & ~patterns[chain]
            for position in range(1, model.lengths[chain] + 1):
                register = by_place[(chain, position)]
                start = initial[register]
                if position > 1:
                    previous = initial[by_place[(chain, position - 1)]]
                    one = ((one << 1) | previous[0]) & mask
                    zero = ((zero << 1) | previous[1]) & mask
                after[register] = (one, zero)
                before[register] = (((one << 1) | start[0]) & mask, ((zero << 1) | start[1]) & mask)
        self.after = after
        self.before = before
        ports = {port: constant(value, mask) for port, value in scan_loads.CAPTURE_INPUTS.items()
                 if port in model.port_net}
        ports["scan_en"] = constant(1, mask)
        for chain in range(8):
            ports["sen_d0[%d]" % chain] = (patterns[chain], mask & ~patterns[chain])
        self.values = []
        for time_index in range(GROUPS + 1):
            one, zero = model.start_values(mask, ports)
            for register, q in enumerate(model.register_q):
                one[q], zero[q] = after[register] if model.register_group[register] < time_index else before[register]
            model.settle(one, zero, mask)
            self.values.append((one, zero))
        self.outputs = [model.port_net["res_d[%d]" % chain] for chain in range(8)]
        self.last = [by_place[(chain, model.lengths[chain])] for chain in range(8)]

    def check(self):
        """The fault-free chain test shifts: every register takes its scan
        input, and each chain's last register reaches its output pad."""
        model = self.model
        problems = []
        for register in range(len(model.registers)):
            time_index = model.register_group[register]
            following = self.next_value(register, time_index, {}, None)
            known, unknown = differences(following, self.after[register], self.mask)
            if known or unknown:
                problems.append("%s: shifts %d bits wrong, %d unknown" % (
                    model.registers[register], bin(known).count("1"), bin(unknown).count("1")))
        for chain in range(8):
            one, zero = self.values[GROUPS]
            out = self.outputs[chain]
            known, unknown = differences((one[out], zero[out]), self.after[self.last[chain]], self.mask)
            if known or unknown:
                problems.append("chain %d: output differs from its last register in %d cycles" % (
                    chain, bin(known | unknown).count("1")))
        return problems

    def next_value(self, register, time_index, faulty, site):
        model = self.model
        mask = self.mask
        pins = []
        for position, net_index in enumerate(model.register_pins[register]):
            if site is not None and site.register_pin == (register, position):
                pins.append(constant(site.stuck, mask))
            elif net_index is None:
                pins.append((mask, mask))
            elif net_index in faulty:
                pins.append(faulty[net_index])
            else:
                one, zero = self.values[time_index]
                pins.append((one[net_index], zero[net_index]))
        data, scan_data, scan_enable, reset = pins
        return both(reset, mux(scan_enable, data, scan_data))


class ClockNet:
    """The scan clocks in shift, all low in one pattern and all high in the
    other, with the registers unknown: each register's clock pin must follow."""

    def __init__(self, model):
        self.model = model
        mask = 3
        self.mask = mask
        ports = {port: constant(value, mask) for port, value in scan_loads.CAPTURE_INPUTS.items()
                 if port in model.port_net}
        ports["scan_en"] = constant(1, mask)
        for port in SCAN_CLOCKS:
            ports[port] = (2, 1)
        one, zero = model.start_values(mask, ports)
        model.settle(one, zero, mask)
        self.values = [(one, zero)]

    def check(self):
        model = self.model
        one, zero = self.values[0]
        return ["%s: clock pin does not follow its scan clock" % model.registers[r]
                for r, clock in enumerate(model.register_clock)
                if clock is None or (one[clock], zero[clock]) != (2, 1)]


def reaching(model, targets):
    """Cells whose output reaches one of the target nets through cells."""
    relevant = [False] * len(model.cells)
    queue = list(targets)
    seen = set()
    while queue:
        net_index = queue.pop()
        if net_index is None or net_index in seen:
            continue
        seen.add(net_index)
        cell_index = model.driver.get(net_index)
        if cell_index is None:
            continue
        relevant[cell_index] = True
        queue.extend(model.cells[cell_index][3])
    return relevant


def lowest(bits):
    return (bits & -bits).bit_length() - 1


# judging one fault

class Judge:
    def __init__(self, model, capture, shift, clocks):
        self.model = model
        self.capture = capture
        self.shift = shift
        self.clocks = clocks
        gate_inputs = set()
        for gate in model.registers_behind:
            gate_inputs.update(model.cells[gate][3][1:])
        register_inputs = {net for pins in model.register_pins for net in pins}
        scan_inputs = {pins[position] for pins in model.register_pins for position in (1, 2, 3)}
        self.capture_relevant = reaching(model, register_inputs | gate_inputs)
        self.shift_relevant = reaching(model, scan_inputs | set(shift.outputs))
        self.clock_relevant = reaching(model, set(model.register_clock))
        self.gate_registers = {gate: registers for gate, registers in model.registers_behind.items()}
        self.q_register = {q: register for register, q in enumerate(model.register_q)}
        self.cones = {}
        self.output_chain = {net: chain for chain, net in enumerate(shift.outputs)}

    def cone(self, register):
        """Registers in the fan-in of a register's data, scan and reset pins."""
        if register not in self.cones:
            model = self.model
            found = set()
            seen = set()
            queue = [net for net in model.register_pins[register] if net is not None]
            while queue:
                net_index = queue.pop()
                if net_index in seen:
                    continue
                seen.add(net_index)
                if net_index in self.q_register:
                    found.add(self.q_register[net_index])
                cell_index = model.driver.get(net_index)
                if cell_index is not None:
                    queue.extend(net for net in model.cells[cell_index][3] if net is not None)
            self.cones[register] = frozenset(found)
        return self.cones[register]

    def step(self, register, faulty, site):
        """First cycle of the chain test in which the register, fed back its
        own faulty state and the fault-free state of every other register,
        takes a known value other than the fault-free one."""
        model = self.model
        shift = self.shift
        group = model.register_group[register]
        q_net = model.register_q[register]
        inside = set()
        queue = [net for net in model.register_pins[register] if net is not None]
        while queue:
            net_index = queue.pop()
            if net_index in inside:
                continue
            inside.add(net_index)
            cell_index = model.driver.get(net_index)
            if cell_index is not None:
                queue.extend(net for net in model.cells[cell_index][3] if net is not None)
        chain, position = model.register_place[register]
        following = {}
        for other in self.cone(register):
            other_chain, other_position = model.register_place[other]
            if other_chain == chain and other_position > position:
                delay = other_position - position + (0 if model.register_group[other] < group else 1)
                following[model.register_q[other]] = delay
        cells = set()
        queue = [q_net] + list(following)
        seen = set()
        while queue:
            net_index = queue.pop()
            if net_index in seen:
                continue
            seen.add(net_index)
            for cell_index in model.fanout_cells[net_index]:
                out = model.cells[cell_index][1]
                if out in inside and cell_index not in cells:
                    cells.add(cell_index)
                    queue.append(out)
        cells = sorted(cells, key=lambda index: model.level[index])
        one, zero = shift.values[group]

        def bit(net_index, local, cycle):
            if net_index is None:
                return 1, 1
            if net_index in local:
                return local[net_index]
            if net_index in faulty:
                value = faulty[net_index]
            else:
                value = one[net_index], zero[net_index]
            return value[0] >> cycle & 1, value[1] >> cycle & 1

        state = shift.before[register][0] & 1, shift.before[register][1] & 1
        history = []
        for cycle in range(shift.cycles):
            local = {q_net: state} if q_net != site.net else {}
            for net_index, delay in following.items():
                if cycle - delay >= 0 and net_index != site.net:
                    local[net_index] = history[cycle - delay]
            for cell_index in cells:
                name, out, function, inputs, pins = model.cells[cell_index]
                if out == site.net:
                    continue
                arguments = []
                for position, net_index in enumerate(inputs):
                    if site.cell_input == (cell_index, position):
                        arguments += constant(site.stuck, 1)
                    else:
                        arguments += bit(net_index, local, cycle)
                local[out] = function(1, *arguments)
            pins = []
            for position, net_index in enumerate(model.register_pins[register]):
                if site.register_pin == (register, position):
                    pins.append(constant(site.stuck, 1))
                else:
                    pins.append(bit(net_index, local, cycle))
            data, scan_data, scan_enable, reset = pins
            state = both(reset, mux(scan_enable, data, scan_data))
            history.append(state)
            good = shift.after[register][0] >> cycle & 1, shift.after[register][1] >> cycle & 1
            known, unknown = differences(good, state, 1)
            if known:
                return cycle
        return None

    def held(self, register, level):
        """The value that a register keeps when the fault holds its clock pin
        at a level. The fault is applied after rst_n, with the clock low, so a
        pin held high has taken one edge then and keeps its scan input of
        that moment: the previous register's value after rst_n, or the low
        scan input pad at the head of a chain."""
        shift = self.shift
        if level == 1:
            chain, position = self.model.register_place[register]
            if position == 1:
                return 0, 1
            register = shift.by_place[(chain, position - 1)]
        return shift.before[register][0] & 1, shift.before[register][1] & 1

    def chain_test(self, site):
        """detected, unknown (X only), powered (detected at either power-up
        value), or None"""
        model = self.model
        shift = self.shift
        mask = shift.mask

        # clocks: stopped (held at a known level) or otherwise changed
        stopped = {}
        altered = set()
        if site.register_pin is not None and site.register_pin[1] == "CLK":
            stopped[site.register_pin[0]] = site.stuck
        changed = {site.net: constant(site.stuck, 3)} if site.net is not None else {}
        faulty = propagate(model, self.clocks.values[0], 3, changed, site, self.clock_relevant)
        for net_index, value in faulty.items():
            for register in model.clock_registers[net_index]:
                if value in ((3, 0), (0, 3)):
                    stopped[register] = 1 if value == (3, 0) else 0
                else:
                    altered.add(register)

        # scan path, enables and resets
        entries = {}
        changed = {site.net: constant(site.stuck, mask)} if site.net is not None else {}
        relevant = self.shift_relevant
        for attempt in range(2):
            entries = {}
            outputs = {}
            faulty_at = []
            enable_changed = False
            for time_index in range(GROUPS + 1):
                faulty = propagate(model, shift.values[time_index], mask, changed, site, relevant)
                faulty_at.append(faulty)
                if time_index == GROUPS:
                    for net_index, chain in self.output_chain.items():
                        if net_index in faulty:
                            known, unknown = differences(shift.after[shift.last[chain]], faulty[net_index], mask)
                            if known or unknown:
                                outputs[chain] = (known, unknown, faulty[net_index] in ((mask, 0), (0, mask)))
                    break
                candidates = set()
                for net_index in faulty:
                    candidates |= model.fanout_registers[net_index]
                if site.register_pin is not None and site.register_pin[1] != "CLK":
                    candidates.add(site.register_pin[0])
                for register in candidates:
                    if model.register_group[register] != time_index:
                        continue
                    following = shift.next_value(register, time_index, faulty, site)
                    known, unknown = differences(shift.after[register], following, mask)
                    if not (known or unknown):
                        continue
                    pins = model.register_pins[register]
                    enable = faulty.get(pins[2]) if pins[2] in faulty else None
                    if site.register_pin == (register, 2):
                        enable = constant(site.stuck, mask)
                    reset = faulty.get(pins[3]) if pins[3] in faulty else None
                    if site.register_pin == (register, 3):
                        reset = constant(site.stuck, mask)
                    if enable is not None and enable != (mask, 0):
                        enable_changed = True
                    fixed = following in ((mask, 0), (0, mask)) and (
                        enable is None or enable == (mask, 0) or reset == (0, mask))
                    entries[register] = (known, unknown, fixed)
            if not enable_changed or relevant is None:
                break
            relevant = None

        if not (stopped or altered or entries or outputs):
            return None, stopped

        # each chain's output follows the changed register nearest to it
        first = None
        behaviours = []
        for chain in range(8):
            nearest = None
            if chain in outputs:
                known, unknown, fixed = outputs[chain]
                nearest = ("value", known, unknown, fixed, GROUPS, model.lengths[chain] + 1)
            else:
                for position in range(model.lengths[chain], 0, -1):
                    register = shift.by_place[(chain, position)]
                    group = model.register_group[register]
                    if register in stopped:
                        nearest = ("held", self.held(register, stopped[register]), group, position)
                        break
                    if register in altered:
                        nearest = ("altered", group, position)
                        break
                    if register in entries:
                        known, unknown, fixed = entries[register]
                        nearest = ("value", known, unknown, fixed, group, position)
                        break
            behaviours.append(nearest)
        slots = []
        for register, (known, unknown, fixed) in entries.items():
            slots.append((lowest(known | unknown), model.register_group[register]))
        for chain, (known, unknown, fixed) in outputs.items():
            slots.append((lowest(known | unknown), GROUPS))
        for register in set(stopped) | altered:
            slots.append((0, model.register_group[register]))
        first = min(slots)

        # Registers whose state may leave the fault-free sequence: the changed
        # ones and every register after them in their chains. A nearest
        # register whose inputs read none of them changes exactly as computed.
        leaving = set()
        for register in set(entries) | set(stopped) | altered:
            chain, position = model.register_place[register]
            for later in range(position, model.lengths[chain] + 1):
                leaving.add(shift.by_place[(chain, later)])

        powered = False
        for chain, nearest in enumerate(behaviours):
            if nearest is None:
                continue
            if nearest[0] == "held":
                if nearest[1] == (0, 1) or nearest[1] == (1, 0):
                    return "detected", stopped
                powered = True
            elif nearest[0] == "value":
                kind, known, unknown, fixed, group, position = nearest
                if fixed:
                    return "detected", stopped
                if position <= model.lengths[chain]:
                    register = shift.by_place[(chain, position)]
                    later = {shift.by_place[(chain, other)] for other in range(position, model.lengths[chain] + 1)}
                    reads = self.cone(register) & leaving
                    if reads and reads <= later:
                        # the register reads its own state, or the state it has
                        # shifted on: step it cycle by cycle
                        cycle = self.step(register, faulty_at[group], site)
                        if cycle is not None and cycle + model.lengths[chain] + 1 - position < shift.cycles:
                            return "detected", stopped
                        continue
                if not known:
                    continue
                if position > model.lengths[chain]:
                    exact = not leaving
                else:
                    exact = not (self.cone(shift.by_place[(chain, position)]) & leaving)
                if exact:
                    if lowest(known) + model.lengths[chain] + 1 - position < shift.cycles:
                        return "detected", stopped
                elif (lowest(known), group) == first and (not unknown or lowest(known) <= lowest(unknown)):
                    if lowest(known) + model.lengths[chain] + 1 - position < shift.cycles:
                        return "detected", stopped
        if entries and not stopped and not altered and not outputs and len(entries) <= STEP_LIMIT:
            first_known = self.step_many(sorted(entries), faulty_at, site)
            for chain in range(8):
                members = [register for register in entries if model.register_place[register][0] == chain]
                if not members:
                    continue
                nearest = max(members, key=lambda register: model.register_place[register][1])
                cycle = first_known.get(nearest)
                position = model.register_place[nearest][1]
                if cycle is not None and cycle + model.lengths[chain] + 1 - position < shift.cycles:
                    return "detected", stopped
        return ("powered" if powered else "unknown"), stopped

    def step_many(self, members, faulty_at, site):
        """The chain test with the changed registers stepped together cycle by
        cycle: each takes its own faulty next value, every register after one
        in its chain shifts what it gave, and every other register keeps the
        fault-free sequence. Gives each member's first cycle with a known
        value other than the fault-free one."""
        model = self.model
        shift = self.shift
        member_set = set(members)
        source = {}
        for chain in {model.register_place[register][0] for register in members}:
            upstream = None
            for position in range(1, model.lengths[chain] + 1):
                register = shift.by_place[(chain, position)]
                if register in member_set:
                    upstream = (register, position)
                elif upstream is not None:
                    source[register] = (upstream[0], position - upstream[1])
        inside = set()
        queue = [net for register in members for net in model.register_pins[register] if net is not None]
        while queue:
            net_index = queue.pop()
            if net_index in inside:
                continue
            inside.add(net_index)
            cell_index = model.driver.get(net_index)
            if cell_index is not None:
                queue.extend(net for net in model.cells[cell_index][3] if net is not None)
        leaving_q = {model.register_q[register]: register for register in list(members) + list(source)
                     if model.register_q[register] in inside}
        cells = set()
        queue = list(leaving_q)
        seen = set()
        while queue:
            net_index = queue.pop()
            if net_index in seen:
                continue
            seen.add(net_index)
            for cell_index in model.fanout_cells[net_index]:
                out = model.cells[cell_index][1]
                if out in inside and cell_index not in cells:
                    cells.add(cell_index)
                    queue.append(out)
        cells = sorted(cells, key=lambda index: model.level[index])
        by_group = {}
        for register in members:
            by_group.setdefault(model.register_group[register], []).append(register)
        history = {register: [] for register in members}
        first_known = {}

        def after(register, cycle):
            """faulty state of a leaving register after a cycle"""
            if cycle < 0:
                return shift.before[register][0] & 1, shift.before[register][1] & 1
            if register in history:
                return history[register][cycle]
            upstream, distance = source[register]
            if cycle - distance >= 0:
                return history[upstream][cycle - distance]
            return shift.after[register][0] >> cycle & 1, shift.after[register][1] >> cycle & 1

        for cycle in range(shift.cycles):
            for group in sorted(by_group):
                one, zero = shift.values[group]
                faulty = faulty_at[group]
                local = {}
                for net_index, register in leaving_q.items():
                    if net_index == site.net:
                        continue
                    # members of earlier groups have stepped in this cycle
                    done = model.register_group[register] < group
                    local[net_index] = after(register, cycle if done else cycle - 1)

                def bit(net_index):
                    if net_index is None:
                        return 1, 1
                    if net_index in local:
                        return local[net_index]
                    value = faulty[net_index] if net_index in faulty else (one[net_index], zero[net_index])
                    return value[0] >> cycle & 1, value[1] >> cycle & 1

                for cell_index in cells:
                    name, out, function, inputs, pins = model.cells[cell_index]
                    if out == site.net:
                        continue
                    arguments = []
                    for position, net_index in enumerate(inputs):
                        if site.cell_input == (cell_index, position):
                            arguments += constant(site.stuck, 1)
                        else:
                            arguments += bit(net_index)
                    local[out] = function(1, *arguments)
                for register in by_group[group]:
                    pins = []
                    for position, net_index in enumerate(model.register_pins[register]):
                        if site.register_pin == (register, position):
                            pins.append(constant(site.stuck, 1))
                        else:
                            pins.append(bit(net_index))
                    data, scan_data, scan_enable, reset = pins
                    state = both(reset, mux(scan_enable, data, scan_data))
                    history[register].append(state)
                    if register not in first_known:
                        good = shift.after[register][0] >> cycle & 1, shift.after[register][1] >> cycle & 1
                        if differences(good, state, 1)[0]:
                            first_known[register] = cycle
        return first_known

    def capture_test(self, site, stopped):
        """mask of the detecting loads, and whether an unknown difference
        was seen. A register whose clock the fault stops is never loaded and
        keeps the value it had after rst_n."""
        model = self.model
        capture = self.capture
        mask = capture.mask
        base = {site.net: constant(site.stuck, mask)} if site.net is not None else {}
        frozen = {}
        for register, level in stopped.items():
            start = self.held(register, level)
            frozen[register] = (mask if start[0] else 0, mask if start[1] else 0)

        # a reset held by the fault keeps its registers from loading
        held = {}
        faulty = propagate(model, capture.values[0], mask, base, site, self.capture_relevant)
        resets = set()
        for net_index in faulty:
            for register in model.fanout_registers[net_index]:
                if model.register_pins[register][3] == net_index:
                    resets.add(register)
        if site.register_pin is not None and site.register_pin[1] == 3:
            resets.add(site.register_pin[0])
        for register in resets:
            net_index = model.register_pins[register][3]
            if site.register_pin == (register, 3):
                reset = constant(site.stuck, mask)
            else:
                reset = faulty.get(net_index, capture.pin_value(net_index, 0, {}))
            loaded = both(reset, capture.before[register])
            if loaded != capture.before[register]:
                held[register] = loaded
        held.update(frozen)

        detected = 0
        unknown_seen = False
        captured = {}
        for time_index in range(GROUPS):
            changed = dict(base)
            for register, value in captured.items():
                if model.register_q[register] != site.net:
                    changed[model.register_q[register]] = value
            for register, value in held.items():
                if model.register_group[register] >= time_index and model.register_q[register] != site.net:
                    changed[model.register_q[register]] = value
            faulty = propagate(model, capture.values[time_index], mask, changed, site, self.capture_relevant)
            candidates = set(held)
            for net_index in faulty:
                candidates |= model.fanout_registers[net_index]
                for cell_index in model.fanout_cells[net_index]:
                    if cell_index in self.gate_registers:
                        candidates.update(self.gate_registers[cell_index])
            if site.register_pin is not None and site.register_pin[1] != "CLK":
                candidates.add(site.register_pin[0])
            if site.cell_input is not None and site.cell_input[0] in self.gate_registers:
                candidates.update(self.gate_registers[site.cell_input[0]])
            if site.observed_register is not None:
                candidates.add(site.observed_register)
            for register in candidates:
                if model.register_group[register] != time_index:
                    continue
                if register in frozen:
                    following = frozen[register]
                else:
                    following = capture.next_value(register, time_index, faulty, site, held.get(register))
                if following != capture.after[register]:
                    captured[register] = following
                observed = constant(site.stuck, mask) if site.observed_register == register else following
                known, unknown = differences(capture.after[register], observed, mask)
                detected |= known
                unknown_seen = unknown_seen or bool(unknown)
        return detected, unknown_seen

    def judge(self, fault):
        site = Site(self.model, *fault)
        if not site.known:
            return "missed", "no cell input or net in the model"
        chain, stopped = self.chain_test(site)
        if chain == "detected":
            return "detected", "the chain test"
        detected, unknown_seen = self.capture_test(site, stopped)
        if detected:
            return "detected", "load %d" % (lowest(detected) + 1)
        if chain == "powered":
            return "X", "chain test at either power-up value"
        if chain == "unknown" or unknown_seen:
            return "X", "unknown"
        return "missed", ""


# workers share the model through fork

JUDGE = None


def judge_many(faults):
    return [JUDGE.judge(fault) for fault in faults]


def run(judge, faults, jobs):
    global JUDGE
    JUDGE = judge
    if jobs <= 1:
        return judge_many(faults)
    chunks = [faults[index::jobs * 8] for index in range(jobs * 8)]
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        parts = pool.map(judge_many, chunks, chunksize=1)
    verdicts = [None] * len(faults)
    for index, part in enumerate(parts):
        verdicts[index::jobs * 8] = part
    return verdicts


def load_masks(model, paths):
    lengths = model.lengths
    loads = []
    for path in paths:
        loads += scan_loads.read_loads(path, lengths)
    masks = [0] * len(model.registers)
    for pattern, load in enumerate(loads):
        for register, place in enumerate(model.register_place):
            if load[place]:
                masks[register] |= 1 << pattern
    return masks, len(loads)


def build(netlist, liberty, chains, load_paths):
    model = Model(netlist, liberty, chains)
    masks, count = load_masks(model, load_paths)
    capture = Capture(model, masks, count)
    # rst_n low at the start clears the registers whose reset it reaches in
    # test mode; the others power up unknown
    ports = {port: constant(value, 1) for port, value in scan_loads.CAPTURE_INPUTS.items() if port in model.port_net}
    ports["rst_n"] = constant(0, 1)
    ports["scan_en"] = constant(1, 1)
    one, zero = model.start_values(1, ports)
    model.settle(one, zero, 1)
    initial = []
    tied = 0
    for register in range(len(model.registers)):
        reset = model.register_pins[register][3]
        if reset is not None and (one[reset], zero[reset]) == (0, 1):
            initial.append((0, 1))
        else:
            initial.append((1, 1))
            tied += 1
    shift = ShiftTest(model, initial)
    clocks = ClockNet(model)
    return Judge(model, capture, shift, clocks), count, tied


EXCLUDED_CLASSES = ("redundant", "test-mode_constraints")


def read_proofs(path):
    proofs = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ValueError("%s: unparsed line %r" % (path, line.strip()))
        proofs[(fields[0], fields[1], int(fields[2]))] = fields[3]
    return proofs


def read_netlist_verdicts(path):
    verdicts = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] != "fault":
            raise ValueError("%s: unparsed line %r" % (path, line.strip()))
        index = int(fields[1])
        verdict = fields[5].rstrip(":")
        if verdict not in ("detected", "X", "missed"):
            raise ValueError("%s: verdict %r" % (path, verdict))
        verdicts[index] = (verdict, " ".join(fields[6:]))
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--loads", nargs="+", required=True, help="load files, in the order of the test")
    parser.add_argument("--sample", help="faults.txt of a netlist fault run: judge these alone")
    parser.add_argument("--compare", help="the netlist run's verdicts of the sample (stuck_faults.txt)")
    parser.add_argument("--power-up", help="the netlist run's power-up runs of its X-only faults (power_up.txt)")
    parser.add_argument("--proofs", help="faults proven undetectable, with their class")
    parser.add_argument("--top", default="ocala_fpr")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    judge, count, tied = build(args.netlist, args.liberty, args.chains, args.loads)
    problems = judge.shift.check() + judge.clocks.check()
    for problem in problems[:20]:
        print("model: " + problem)
    if problems:
        print("FAULT MODEL FAIL: %d registers or outputs do not shift in the fault-free chain test" % len(problems))
        return 1
    print("model: %d cells, %d registers (%d not cleared by rst_n), %d loads, built in %.0f s" % (
        len(judge.model.cells), len(judge.model.registers), tied, count, time.time() - start))

    if args.sample:
        faults = []
        for line in open(args.sample):
            fields = line.split()
            if fields:
                faults.append((fields[1], fields[3], int(fields[6])))
    else:
        universe = stuck_faults.fault_universe(args.netlist, args.liberty, args.top)[0]
        faults = [(stuck_faults.plain(entry[1]), entry[2], entry[5]) for entry in universe]
    verdicts = run(judge, faults, args.jobs)
    proofs = read_proofs(args.proofs) if args.proofs else {}

    # classes: detected, credited through the clock, proven undetectable by
    # class, X only, missed
    tally = {}
    contradicted = []
    with open(args.out, "w") as out:
        for index, (fault, (verdict, how)) in enumerate(zip(faults, verdicts)):
            proof = proofs.get(fault)
            if verdict != "missed" and proof in EXCLUDED_CLASSES:
                contradicted.append(fault)
            if verdict == "X" and how.startswith("chain test at either"):
                key = "detected at either power-up value"
            elif verdict == "detected":
                key = "detected"
            elif proof is not None:
                key = proof.replace("_", " ")
            else:
                key = {"X": "X only", "missed": "missed"}[verdict]
            tally[key] = tally.get(key, 0) + 1
            out.write("%d %s %s %d %s %s\n" % (index, fault[0], fault[1], fault[2], verdict, how))
    total = len(faults)
    found = tally.get("detected", 0) + tally.get("detected at either power-up value", 0)
    untestable = sum(tally.get(name.replace("_", " "), 0) for name in EXCLUDED_CLASSES)
    print("model: %d faults judged in %.0f s" % (total, time.time() - start))
    for key in sorted(tally):
        print("  %-40s %7d" % (key, tally[key]))
    print("fault coverage: %d of %d, %.2f %%" % (found, total, 100.0 * found / total))
    if args.proofs:
        print("test coverage: %d of %d (%d proven untestable left out), %.2f %%" % (
            found, total - untestable, untestable, 100.0 * found / (total - untestable)))
    status = 0
    if contradicted:
        for fault in contradicted[:20]:
            print("proof contradicted: %s %s stuck-at-%d shows a difference" % fault)
        print("FAULT MODEL FAIL: %d faults proven untestable show a difference" % len(contradicted))
        status = 1

    if args.compare:
        netlist = read_netlist_verdicts(args.compare)
        if sorted(netlist) != list(range(len(faults))):
            print("FAULT MODEL FAIL: %s holds %d verdicts for %d faults" % (args.compare, len(netlist), len(faults)))
            return 1
        # an X-only fault that both power-up runs detect counts as a clock credit
        if args.power_up:
            for line in open(args.power_up):
                fields = line.split()
                if len(fields) < 3 or fields[0] != "fault":
                    print("FAULT MODEL FAIL: %s: unparsed line %r" % (args.power_up, line.strip()))
                    return 1
                if fields[-1] == "credited":
                    netlist[int(fields[1])] = ("power-up", netlist[int(fields[1])][1])
        table = {}
        over = []
        for index, (fault, (verdict, how)) in enumerate(zip(faults, verdicts)):
            model_verdict = verdict
            if verdict == "X" and how.startswith("chain test at either"):
                model_verdict = "power-up"
            pair = (netlist[index][0], model_verdict)
            table[pair] = table.get(pair, 0) + 1
            if model_verdict == "detected" and pair[0] != "detected" or \
                    model_verdict == "power-up" and pair[0] not in ("detected", "power-up") and args.power_up:
                over.append((index, fault, netlist[index], (verdict, how)))
            if pair[0] != pair[1]:
                print("differs: %d %s %s stuck-at-%d: netlist %s %s, model %s %s" % (
                    index, fault[0], fault[1], fault[2], netlist[index][0], netlist[index][1], verdict, how))
        print("netlist against model:")
        for pair in sorted(table):
            print("  %-9s %-9s %5d" % (pair[0], pair[1], table[pair]))
        print("verdicts differ: %d of %d" % (sum(count for pair, count in table.items() if pair[0] != pair[1]),
                                              len(faults)))
        if over:
            print("FAULT MODEL FAIL: the model detects %d faults that the netlist does not" % len(over))
            status = 1
    return status


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
