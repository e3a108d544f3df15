import argparse
import random
import re
import sys
from pathlib import Path

EXCLUDED = (
    ("tie", re.compile(r"sg13g2_tie(hi|lo)$")),
    ("fill", re.compile(r"sg13g2_(fill_\d+|Filler\w*)$")),
    ("decap", re.compile(r"sg13g2_decap_\d+$")),
    ("antenna", re.compile(r"sg13g2_antenna\w*$")),
    ("pad", re.compile(r"sg13g2_(IOPad\w+|Corner)$")),
    ("memory", re.compile(r"RM_IHPSG13_\w+$")),
)
KINDS = ("spare",) + tuple(kind for kind, _ in EXCLUDED)


class CheckError(Exception):
    pass


# liberty cells: pin directions and output functions

LIBERTY_TOKEN = re.compile(
    r'(?P<comment>/\*.*?\*/)|(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]+?)\s*;|(?P<complex>\w+)\s*\([^)]*\)\s*;'
    r'|(?P<space>\s+|\\\n)|(?P<other>.)', re.S)


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(Path(path).read_text()):
        if match.group("group"):
            kind = match.group("group")
            name = match.group("args").strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "sequential": False})
            elif kind in ("pin", "bus", "bundle") and cell is not None and len(stack) == 3:
                pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                cell["sequential"] = True
        elif match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind in ("pin", "bus", "bundle") and len(stack) == 2:
                pin = None
        elif match.group("attr"):
            name = match.group("attr")
            value = match.group("value").strip().strip('"')
            if pin is not None and len(stack) == 3:
                if name == "direction":
                    pin["direction"] = value
                elif name == "function":
                    pin["function"] = value
            if cell is not None and name in ("clock_gating_integrated_cell", "state_function"):
                cell["sequential"] = True
        elif match.group("other"):
            raise CheckError(f"{path}: cannot read {match.group(0)!r} at offset {match.start()}")
    if stack:
        raise CheckError(f"{path}: unbalanced braces at the end")
    return cells


def model_wires(path):
    wires = {}
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        names = set()
        for declaration in re.finditer(r"\bwire\b([^;]*);", match.group(2)):
            names.update(name.strip() for name in declaration.group(1).split(","))
        wires[match.group(1)] = names
    return wires


# liberty functions as expressions of the testbench
# Operators bind as in Liberty: inversion, then XOR, then AND, then OR.

FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1) or match.group(2):
            tokens.append(match.group(1) or match.group(2))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            return ("not", primary())
        if token == "(":
            take()
            node = any_or()
            if take() != ")":
                raise CheckError(f"function {text!r}: missing )")
        elif token in ("0", "1"):
            node = ("const", take())
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", take())
        else:
            raise CheckError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor())
        return node

    def any_or():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = any_or()
    if position != len(tokens):
        raise CheckError(f"function {text!r}: trailing {tokens[position:]}")
    return tree


def expression(tree, value_of):
    kind = tree[0]
    if kind == "pin":
        return value_of(tree[1])
    if kind == "const":
        return "1'b" + tree[1]
    if kind == "not":
        return "~" + expression(tree[1], value_of)
    # The kit's multiplexer keeps a known output under an unknown select when
    # both data inputs agree, and so does the conditional operator.
    if kind == "or" and tree[1][0] == "and" and tree[2][0] == "and":
        left, right = tree[1], tree[2]
        for low, select_low in ((left[1], left[2]), (left[2], left[1])):
            for high, select_high in ((right[1], right[2]), (right[2], right[1])):
                if select_low[0] == "not" and select_low[1] == select_high and select_high[0] == "pin":
                    return "(%s ? %s : %s)" % (expression(select_high, value_of), expression(high, value_of),
                                               expression(low, value_of))
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (expression(tree[1], value_of), operator, expression(tree[2], value_of))


# routed netlist

NETLIST_TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    for match in NETLIST_TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def sv_name(name):
    return name + " " if name.startswith("\\") else name


def read_netlist(path, top):
    instances = []
    tokens = list(tokens_of(path))
    position = 0
    inside = False

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise CheckError(f"{path}: expected {token!r}, found {tokens[position]!r} near token {position}")
        position += 1

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            name = tokens[position + 1]
            inside = name == top
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            inside = False
            position += 1
        elif not inside or token in ("input", "output", "inout", "wire", "supply0", "supply1", "assign"):
            if inside and token == "assign":
                raise CheckError(f"{path}: continuous assignment near token {position}")
            while tokens[position] != ";":
                position += 1
            position += 1
        else:
            cell = token
            name = tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                depth = 0
                net = []
                while depth > 0 or tokens[position] != ")":
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    net.append(tokens[position])
                    position += 1
                position += 1
                pins[pin] = net
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            instances.append((cell, name, pins))
    if not instances:
        raise CheckError(f"{path}: no instance in module {top}")
    return instances


def net_of(tokens, where):
    if not tokens:
        return None
    if len(tokens) == 1 and not tokens[0][0].isdigit():
        return sv_name(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return sv_name(tokens[0]) + "[" + tokens[2] + "]"
    raise CheckError(f"{where}: connection {' '.join(tokens)} is not a single net")


def fault_universe(netlist, liberty, top):
    """Stuck-at 0 and 1 on every connected pin of the logic cells, in netlist
    order, with the counts of what was left out."""
    cells = read_liberty(liberty)
    instances = read_netlist(netlist, top)

    excluded = dict.fromkeys(KINDS, 0)
    logic_cells = 0
    pins = {"input": 0, "output": 0}
    unconnected = {"input": 0, "output": 0}
    universe = []
    for cell, name, connections in instances:
        if plain(name).startswith("spare_"):
            excluded["spare"] += 1
            continue
        kind = next((kind for kind, pattern in EXCLUDED if pattern.match(cell)), None)
        if kind:
            excluded[kind] += 1
            continue
        if cell not in cells:
            raise CheckError(f"{plain(name)}: cell {cell} is not in {liberty}")
        library = cells[cell]["pins"]
        unknown = set(connections) - set(library)
        if unknown:
            raise CheckError(f"{plain(name)}: {cell} has no pin {', '.join(sorted(unknown))}")
        logic_cells += 1
        outputs = [pin for pin in sorted(library) if library[pin]["direction"] == "output"]
        for pin in sorted(library):
            direction = library[pin]["direction"]
            if direction == "internal" and pin not in connections:
                continue
            if direction not in ("input", "output"):
                raise CheckError(f"{cell}: pin {pin} has direction {direction}")
            net = net_of(connections.get(pin, []), f"{plain(name)}.{pin}")
            if net is None:
                unconnected[direction] += 1
                continue
            pins[direction] += 1
            for stuck in (0, 1):
                universe.append((cell, name, pin, direction, net, stuck, outputs, connections))
    return universe, cells, excluded, logic_cells, pins, unconnected


def main():
    parser = argparse.ArgumentParser(description="Sample stuck-at faults on the pins of the logic cells.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell-models", required=True, help="the kit's Verilog models of the standard cells")
    parser.add_argument("--top", default="ocala_fpr")
    parser.add_argument("--count", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--group", type=int, default=20, help="faults compiled into one bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wires = model_wires(args.cell_models)
    universe, cells, excluded, logic_cells, pins, unconnected = fault_universe(args.netlist, args.liberty, args.top)

    if args.count > len(universe):
        raise CheckError(f"{args.count} faults asked for, the universe holds {len(universe)}")
    drawn = sorted(random.Random(args.seed).sample(range(len(universe)), args.count))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    arms = []
    for index, number in enumerate(drawn):
        cell, name, pin, direction, net, stuck, outputs, connections = universe[number]
        value = "1'b%d" % stuck
        instance = "dut." + sv_name(name)
        if direction == "output":
            force = f"force dut.{net} = {value};"
        elif cells[cell]["sequential"]:
            # A forced input port takes the whole net with it in the simulator,
            # so the fault goes on the model's own copy of the pin.
            wire = "delayed_" + pin
            if wire not in wires.get(cell, ()):
                raise CheckError(f"{cell}: the cell model has no wire {wire} for an input fault")
            force = f"force {instance}.{wire} = {value};"
        else:
            # combinational cell: its output follows the function with the pin stuck
            if len(outputs) != 1 or not cells[cell]["pins"][outputs[0]]["function"]:
                raise CheckError(f"{cell}: no single output with a function")
            output = outputs[0]
            tree = parse_function(cells[cell]["pins"][output]["function"])
            value_of = lambda other: value if other == pin else f"{instance}.{other}"
            target = net_of(connections.get(output, []), f"{plain(name)}.{output}")
            target = f"dut.{target}" if target else f"{instance}.{output}"
            force = f"force {target} = {expression(tree, value_of)};"
        rows.append(f"{index} {plain(name)} {cell} {pin} {direction} {plain(net)} {stuck}")
        label = f"{plain(name)} {pin}".replace("\\", "\\\\").replace('"', '\\"')
        # Every force in the compiled bench slows each simulated cycle, so a
        # fault's arm is compiled only into the runs of its group.
        arms.append(f"`ifdef STUCK_GROUP_{index // args.group}\n"
                    f"    {index}: begin\n      fault_site = \"{label}\";\n      fault_stuck = {stuck};\n"
                    f"      {force}\n    end\n`endif")

    (out / "faults.txt").write_text("\n".join(rows) + "\n")
    (out / "lanes.txt").write_text("".join(f"+define+STUCK_GROUP_{index // args.group} +fault={index}\n"
                                           for index in range(len(drawn))))
    (out / "faults.svh").write_text(
        f"localparam int FAULTS = {len(drawn)};\n\n"
        "string fault_site;\n"
        "int fault_stuck;\n\n"
        "task automatic force_fault(input int fault);\n"
        "  case (fault)\n" + "\n".join(arms) + "\n"
        "    default: $fatal(1, \"fault %0d is not among the %0d drawn, or not compiled in\", fault, FAULTS);\n"
        "  endcase\n"
        "endtask\n")

    total_pins = pins["input"] + pins["output"]
    summary = [
        f"logic cells {logic_cells}",
        f"pins {total_pins} ({pins['input']} inputs, {pins['output']} outputs)",
        f"unconnected pins {unconnected['input'] + unconnected['output']} "
        f"({unconnected['input']} inputs, {unconnected['output']} outputs)",
        f"fault universe {len(universe)}",
    ]
    summary += [f"{kind} cells {excluded[kind]}" for kind in KINDS]
    summary.append(f"drawn {len(drawn)} (seed {args.seed})")
    (out / "counts.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        print(f"stuck faults: {error}", file=sys.stderr)
        sys.exit(1)
