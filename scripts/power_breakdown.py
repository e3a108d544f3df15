#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

GROUPS = [
    ("ring", "ring SRAMs"),
    ("state", "state SRAMs"),
    ("tree", "clock tree buffers and inverters"),
    ("clock_source", "clock muxes and dividers"),
    ("clock_gate", "clock gates"),
    ("clock_pin", "register clock pins"),
    ("register", "registers, other than the clock pin"),
    ("logic", "combinational logic"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("spare", "spare cells"),
    ("tie", "tie cells"),
    ("pad", "pads"),
    ("other", "antenna diodes, fill and decap"),
]
CLOCK_GROUPS = ("tree", "clock_source", "clock_gate", "clock_pin")
HOLD_PREFIX = re.compile(r"^(hold|scan_branch)[0-9]*$")
REPAIR_PREFIX = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|remap|split)[0-9]+$")
LOGIC_PARTS = ("hold", "repair")
SPARE_NAME = re.compile(r"^spare_[0-9]+_[a-z0-9_]+$")
FILL_CELL = re.compile(r"^sg13g2_(fill_[0-9]+|decap_[0-9]+|antennanp)$")
PAD_CELL = re.compile(r"^(sg13g2_IOPad[A-Za-z0-9]+|sg13g2_Corner|sg13g2_Filler[0-9]+|bondpad_[0-9x]+)$")
COMBINATIONAL_CELL = re.compile(
    r"^sg13g2_(inv|buf|nand[234]b?|nor[234]b?|and[234]|or[234]|xn?or[23]|a21oi?|a221oi|a22oi|o21ai|mux[24]"
    r"|dlygate4sd[123]|ebufn|einvn)_[0-9]+$")
SEQUENTIAL_CELL = re.compile(r"^sg13g2_(s?df|dl[a-z]*hq|dl[a-z]*rq|slgcp|lgcp)")
RING_SRAM = "RM_IHPSG13_1P_512x64"
STATE_SRAM = "RM_IHPSG13_2P_512x32"
TOLERANCE = 1e-9


def fail(message):
    print(f"FAIL  power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [name for name in columns if name not in (reader.fieldnames or [])]
            if missing:
                fail(f"{path} has no column {', '.join(missing)}")
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except (TypeError, ValueError):
        fail(f"{path}: {row.get('instance')} has no number in {column} ({row.get(column)!r})")


def read_clock_table(path):
    columns = ["instance", "cell", "role", "gate", "clock_rate", "data_rate",
               "internal_w", "switching_w", "leakage_w", "clock_pin_w", "ungated_w"]
    clock = {}
    for row in read_rows(path, columns):
        if row["role"] not in ("register", "divider", "tree", "clock_gate"):
            fail(f"{path}: {row['instance']} has an unknown role {row['role']}")
        for column in columns[4:]:
            row[column] = number(row, column, path)
        clock[row["instance"]] = row
    return clock


def classify(name, cell, clock):
    if cell.startswith(RING_SRAM):
        return "ring"
    if cell.startswith(STATE_SRAM):
        return "state"
    if PAD_CELL.match(cell):
        return "pad"
    if FILL_CELL.match(cell):
        return "other"
    if SPARE_NAME.match(name):
        return "spare"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    role = clock.get(name, {}).get("role")
    if role == "register":
        return "register"
    if role == "clock_gate":
        return "clock_gate"
    if role == "divider" or (role == "tree" and not clock[name]["cell"].startswith(("sg13g2_buf_", "sg13g2_inv_"))):
        return "clock_source"
    if role == "tree":
        return "tree"
    # a flop, latch or gate that the clock table missed has no group
    if SEQUENTIAL_CELL.match(cell):
        return None
    if HOLD_PREFIX.match(name):
        return "hold"
    if REPAIR_PREFIX.match(name):
        return "repair"
    if COMBINATIONAL_CELL.match(cell):
        return "logic"
    return None


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power table by group.")
    parser.add_argument("instances", help="per-instance power table of sign-off (instances.tsv)")
    parser.add_argument("clock_table", help="clock network table written by scripts/power_clock_pins.tcl")
    parser.add_argument("--report", help="sign-off report.json, whose total power the rows must sum to")
    parser.add_argument("--run", default="", help="run name for the table title")
    args = parser.parse_args()

    rows = read_rows(args.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    clock = read_clock_table(args.clock_table)

    power = {key: 0.0 for key, _ in GROUPS}
    count = {key: 0 for key, _ in GROUPS}
    components = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    total = 0.0
    unknown = []
    seen = set()
    for row in rows:
        name, cell = row["instance"], row["cell"]
        parts = [number(row, column, args.instances) for column in ("internal_w", "switching_w", "leakage_w")]
        row_total = number(row, "total_w", args.instances)
        if abs(sum(parts) - row_total) > TOLERANCE * max(1.0, abs(row_total)):
            fail(f"{name}: internal, switching and leakage do not add up to {row_total}")
        group = classify(name, cell, clock)
        if group is None:
            unknown.append(f"{name} ({cell})")
            continue
        seen.add(name)
        total += row_total
        for key, value in zip(components, parts):
            components[key] += value
        count[group] += 1

        # the register's clock pin comes out of its internal power
        # The data pins' own tables hold negative entries, so the clock pin
        # alone can exceed the register's internal power.
        if group == "register":
            pin = clock[name]["clock_pin_w"]
            if pin < 0:
                fail(f"{name}: negative clock pin power {pin}")
            power["clock_pin"] += pin
            count["clock_pin"] += 1
            row_total -= pin
        power[group] += row_total

    if unknown:
        shown = "\n  ".join(unknown[:20])
        more = f"\n  and {len(unknown) - 20} more" if len(unknown) > 20 else ""
        fail(f"{len(unknown)} rows in no group:\n  {shown}{more}")
    absent = sorted(set(clock) - seen)
    if absent:
        fail(f"{len(absent)} instances of the clock table are not in {args.instances}, first {absent[0]}")

    # the clock table's own run must give sign-off's power
    # Every register must agree, since its clock pin is taken out of sign-off's
    # figure. Tree cells only need to agree in sum, because their rows are
    # sign-off's and the gate estimate alone reads the clock table's.
    by_name = {row["instance"]: row for row in rows}
    listed_sum = own_sum = 0.0
    differ = []
    for name, entry in clock.items():
        listed = float(by_name[name]["total_w"])
        own = entry["internal_w"] + entry["switching_w"] + entry["leakage_w"]
        listed_sum += listed
        own_sum += own
        if abs(own - listed) > 1e-3 * listed + 1e-12:
            if entry["role"] in ("register", "divider"):
                fail(f"{name}: {own} W in {args.clock_table}, {listed} W in {args.instances}")
            differ.append(name)
    if abs(own_sum - listed_sum) > 1e-3 * listed_sum:
        fail(f"clock table sums to {own_sum * 1e3:.4f} mW, the same cells to {listed_sum * 1e3:.4f} mW in {args.instances}")
    grouped = sum(power.values())
    if abs(grouped - total) > TOLERANCE:
        fail(f"groups sum to {grouped} W, rows to {total} W")
    if args.report:
        try:
            with open(args.report) as handle:
                reported = float(json.load(handle)["figures"]["power_mw"]) * 1e-3
        except OSError as error:
            fail(f"cannot read {args.report}: {error.strerror}")
        except (ValueError, KeyError, TypeError):
            fail(f"{args.report} gives no figures.power_mw")
        if abs(total - reported) > 1e-4 * reported:
            fail(f"rows sum to {total * 1e3:.3f} mW, {args.report} gives {reported * 1e3:.3f} mW")

    # registers behind gates and what the gates save
    registers = [entry for entry in clock.values() if entry["role"] in ("register", "divider")
                 and not SPARE_NAME.match(entry["instance"])]
    gated = [entry for entry in registers if entry["gate"] != "-"]
    gated_now = sum(entry["clock_pin_w"] for entry in gated)
    gated_free = sum(entry["ungated_w"] for entry in gated)
    subtree = [entry for entry in clock.values() if entry["gate"] == "subtree" or entry["role"] == "clock_gate"]
    subtree_now = sum(entry["internal_w"] + entry["switching_w"] + entry["leakage_w"] for entry in subtree)
    subtree_free = sum(entry["ungated_w"] for entry in subtree)

    title = f"Power by group{', run ' + args.run if args.run else ''}"
    print(title)
    print()
    def line(label, cells, value):
        print(f"{label:44s} {cells:>7} {value * 1e3:9.4f} {value / total:7.2%}")

    print(f"{'group':44s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    for key, label in GROUPS:
        if key in LOGIC_PARTS:
            continue
        if key == "logic":
            line(label, sum(count[part] for part in ("logic",) + LOGIC_PARTS),
                 sum(power[part] for part in ("logic",) + LOGIC_PARTS))
            for part in LOGIC_PARTS:
                line("  of which " + dict(GROUPS)[part], count[part], power[part])
            continue
        line(label, count[key] if key != "clock_pin" else count["register"], power[key])
    line("clock network (rows 3 to 6)", "", sum(power[key] for key in CLOCK_GROUPS))
    line("total", len(seen), total)
    print()
    print(f"internal {components['internal'] * 1e3:.3f} mW, switching {components['switching'] * 1e3:.3f} mW,"
          f" leakage {components['leakage'] * 1e3:.4f} mW")
    print(f"registers behind a clock gate: {len(gated)} of {len(registers)} ({len(gated) / len(registers):.1%})")
    print(f"clock pins of gated registers: {gated_now * 1e3:.3f} mW, {gated_free * 1e3:.3f} mW without the gates")
    print(f"gates and gated subtrees: {subtree_now * 1e3:.3f} mW, {subtree_free * 1e3:.3f} mW without the gates")
    print(f"clock table against sign-off: {own_sum * 1e3:.4f} against {listed_sum * 1e3:.4f} mW,"
          f" {len(differ)} tree cells off by more than 0.1%{' (first ' + differ[0] + ')' if differ else ''}")
    print(f"saved by the gates: {(gated_free + subtree_free - gated_now - subtree_now) * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
