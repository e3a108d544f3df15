#!/usr/bin/env python3
"""Scan loads for the stuck-at faults that the random and enable loads leave
undetected, from the capture model of scan_loads.py and the fault simulation
of fault_sim.py.

Each load is solved for one fault, then for further faults with the bits
already chosen held, and its free bits are filled at random. The new loads
are fault-simulated and the faults they detect are dropped before the next
loads are solved.
"""

import argparse
import multiprocessing
import random
import subprocess
import sys
import tempfile
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fault_sim  # noqa: E402
import scan_loads  # noqa: E402

BATCH = 32          # loads solved between two fault simulations
MERGE_TRIES = 48    # faults offered to one load after its first
SOLVER_SECONDS = 20


def solve(clauses, units, seconds):
    """Model, None when unsatisfiable, or "aborted" on a time-out or an
    undecided result."""
    with tempfile.NamedTemporaryFile("w", suffix=".cnf") as handle:
        rows = clauses.clauses
        handle.write("p cnf %d %d\n" % (clauses.count, len(rows) + len(units)))
        for row in rows:
            handle.write(" ".join(map(str, row)) + " 0\n")
        for unit in units:
            handle.write("%d 0\n" % unit)
        handle.flush()
        result = subprocess.run(["z3", "-T:%d" % seconds, "-dimacs", handle.name], capture_output=True, text=True)
    first = result.stdout.split("\n", 1)[0].strip()
    if first == "s UNSATISFIABLE":
        return None
    if first != "s SATISFIABLE":
        return "aborted"
    model = set()
    for line in result.stdout.split("\n")[1:]:
        if line.startswith("v "):
            model |= {int(word) for word in line.split()[1:] if word != "0"}
    return model


def forward(model, nets, found):
    """Registers whose capture the nets reach through logic: by a data, scan
    or reset pin, or by a clock gate's enables."""
    seen = set()
    while nets:
        net_index = nets.pop()
        if net_index in seen:
            continue
        seen.add(net_index)
        found |= model.fanout_registers[net_index]
        for cell_index in model.fanout_cells[net_index]:
            if cell_index in model.registers_behind:
                if model.cells[cell_index][3][0] != net_index:
                    found.update(model.registers_behind[cell_index])
            else:
                nets.append(model.cells[cell_index][1])
    return seen


def observers(model, fault, complete=True):
    """Registers that can capture the fault's effect: those in the site's
    fan-out, and with complete, those that read a register of an earlier
    group that does."""
    site = fault_sim.Site(model, *fault)
    nets = []
    found = set()
    if site.net is not None:
        nets.append(site.net)
    if site.cell_input is not None:
        cell_index = site.cell_input[0]
        nets.append(model.cells[cell_index][1])
        if cell_index in model.registers_behind and site.cell_input[1] != 0:
            found.update(model.registers_behind[cell_index])
    if site.register_pin is not None and site.register_pin[1] != "CLK":
        found.add(site.register_pin[0])
    if site.observed_register is not None:
        found.add(site.observed_register)
    forward(model, nets, found)
    queue = list(found) if complete else []
    while queue:
        register = queue.pop()
        later = set()
        forward(model, [model.register_q[register]], later)
        for reader in later:
            if model.register_group[reader] > model.register_group[register] and reader not in found:
                found.add(reader)
                queue.append(reader)
    return sorted(model.registers[register] for register in found)


def unobserved_cause(model, fault):
    """A fault that reaches no register: memory shadow if it reaches a memory
    input, pad logic if an output pad, otherwise redundant."""
    design = model.design
    site = fault_sim.Site(model, *fault)
    nets = []
    if site.net is not None:
        nets.append(site.net)
    if site.cell_input is not None:
        nets.append(model.cells[site.cell_input[0]][1])
    reached = {model.net_name[net_index] for net_index in forward(model, nets, set())}
    if reached & design.memory_inputs:
        return "memory shadow"
    if reached & set(design.output_nets.values()):
        return "pad logic"
    return "redundant"


def goal(design, fault, registers, free=()):
    clauses = scan_loads.Clauses()
    variables = {}
    good = scan_loads.Capture(design, clauses, variables=variables, free=free)
    bad = scan_loads.Capture(design, clauses, variables=variables, fault=fault, free=free)
    terms = [scan_loads.differ(clauses, good, good.observed(register), bad.observed(register))
             for register in registers]
    return clauses, good, clauses.any(terms)


# one load: a first fault, then as many others as fit

CONTEXT = None


def solve_load(targets):
    """A load for the first target that can be solved, then for as many of
    the others as fit with its bits held. The fault's direct observers are
    tried first, since their smaller cone holds fewer bits."""
    design, model, seconds = CONTEXT
    bits = {}
    members = []
    outcomes = {}
    offered = 0
    for fault in targets:
        if members and offered >= MERGE_TRIES:
            break
        if members:
            offered += 1
        outcome = None
        for complete in (False, True):
            registers = observers(model, fault, complete)
            if not registers:
                outcome = "unobserved"
                continue
            clauses, capture, target = goal(design, fault, registers)
            if target is False:
                outcome = "untestable"
                continue
            units = [] if target is True else [target]
            held = [variable if bits[register] else -variable
                    for register, variable in capture.variables.items() if register in bits]
            solution = solve(clauses, units + held, seconds)
            if solution is None:
                outcome = "conflict" if held else "untestable"
                continue
            if solution == "aborted":
                outcome = "aborted"
                break
            for register, variable in capture.variables.items():
                bits[register] = variable in solution
            members.append(fault)
            outcome = "solved"
            break
        if outcome == "unobserved" and registers:
            outcome = "untestable"
        outcomes[fault] = outcome
    return bits, members, outcomes


# cause of a fault that no load detects

def cause(fault):
    design, model, seconds = CONTEXT
    registers = observers(model, fault)
    for free, name in ((("memory",), "memory shadow"), (("memory", "test"), "test-mode constraints")):
        clauses, capture, target = goal(design, fault, registers, free)
        if target is True:
            return name
        if target is False:
            continue
        solution = solve(clauses, [target], seconds)
        if solution == "aborted":
            return "aborted"
        if solution is not None:
            return name
    return "redundant"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--loads", nargs="+", required=True, help="the loads ahead of the new ones")
    parser.add_argument("--total", type=int, default=1000, help="loads in all, the new ones included")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seconds", type=int, default=SOLVER_SECONDS, help="solver time limit a fault")
    parser.add_argument("--out", required=True, help="the new loads")
    parser.add_argument("--proofs", required=True, help="the faults that no load can detect, with their class")
    parser.add_argument("--top", default="ocala_fpr")
    args = parser.parse_args()

    start = time.time()
    judge, count, tied = fault_sim.build(args.netlist, args.liberty, args.chains, args.loads)
    model = judge.model
    universe = fault_sim.stuck_faults.fault_universe(args.netlist, args.liberty, args.top)[0]
    faults = [(fault_sim.stuck_faults.plain(entry[1]), entry[2], entry[5]) for entry in universe]
    verdicts = fault_sim.run(judge, faults, args.jobs)
    left = [fault for fault, (verdict, how) in zip(faults, verdicts)
            if verdict == "missed" or (verdict == "X" and how == "unknown")]
    print("model: %d faults, %d left by %d loads (%.0f s)" % (len(faults), len(left), count, time.time() - start))

    global CONTEXT, SHIFT
    CONTEXT = (model.design, model, args.seconds)
    SHIFT = judge
    chain_of = {}
    for part in run_parts(chain_part, left, args.jobs):
        chain_of.update(part)

    generator = random.Random(args.seed)
    order = list(left)
    generator.shuffle(order)
    status = {fault: "left" for fault in left}
    loads = []
    failures = 0
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        while len(loads) + count < args.total:
            pending = [fault for fault in order if status[fault] in ("left", "conflict")]
            if not pending:
                break
            room = min(BATCH, args.total - count - len(loads))
            lists = [pending[index::room] for index in range(room)]
            results = pool.map(solve_load, lists, chunksize=1)
            batch = []
            aimed = []
            for bits, members, outcomes in results:
                for fault, outcome in outcomes.items():
                    if outcome != "solved":
                        status[fault] = outcome
                if not members:
                    continue
                load = {}
                for register, place in zip(model.registers, model.register_place):
                    load[place] = bits[register] if register in bits else generator.random() < 0.5
                batch.append(load)
                aimed.append(members)
            if not batch:
                break
            hits = detect_all(judge, model, batch, [fault for fault in order if status[fault] != "detected"],
                              chain_of, args.jobs)
            for fault in hits:
                status[fault] = "detected"
            for members in aimed:
                for fault in members:
                    if status[fault] != "detected":
                        failures += 1
                        status[fault] = "failed"
            for fault in order:
                if status[fault] == "conflict":
                    status[fault] = "left"
            loads += batch
            counts = {}
            for value in status.values():
                counts[value] = counts.get(value, 0) + 1
            print("loads %d: %s (%.0f s)" % (len(loads), ", ".join("%s %d" % item for item in sorted(counts.items())),
                                             time.time() - start), flush=True)

    # reverse-order compaction: each fault keeps the last load that detects
    # it, then loads that detect no fault alone are dropped
    detected = [fault for fault in order if status[fault] == "detected"]
    masks = detect_all(judge, model, loads, detected, chain_of, args.jobs)
    kept = 0
    for mask in masks.values():
        kept |= 1 << (mask.bit_length() - 1)
    while True:
        alone = {}
        for mask in masks.values():
            covering = mask & kept
            if covering & (covering - 1) == 0:
                alone[covering] = alone.get(covering, 0) + 1
        spare = [index for index in range(len(loads)) if kept >> index & 1 and (1 << index) not in alone]
        if not spare:
            break
        kept &= ~(1 << spare[-1])
    missing = [fault for fault in detected if fault not in masks]
    compacted = [load for index, load in enumerate(loads) if kept >> index & 1]
    print("compaction: %d of %d loads kept, %d faults the new loads were credited with and did not detect again" % (
        len(compacted), len(loads), len(missing)))

    # classes of the faults that no load detects
    unsolved = [fault for fault in order if status[fault] in ("untestable", "unobserved")]
    causes = {}
    for part in run_parts(cause_part, unsolved, args.jobs):
        causes.update(part)

    scan_loads.write_loads(args.out, compacted, model.lengths,
                           ["generated by scripts/stuck_loads.py from the routed netlist and its chain map:",
                            "%d loads for the stuck-at faults that %d earlier loads leave undetected in the model, seed %d"
                            % (len(compacted), count, args.seed)])
    tally = {}
    with open(args.proofs, "w") as out:
        out.write("# generated by scripts/stuck_loads.py: faults that no load detects in the capture model\n")
        for fault in left:
            if status[fault] in ("untestable", "unobserved", "aborted"):
                reason = causes.get(fault, "aborted")
                tally[reason] = tally.get(reason, 0) + 1
                out.write("%s %s %d %s\n" % (fault[0], fault[1], fault[2], reason.replace(" ", "_")))
    print("classes: " + ", ".join("%s %d" % item for item in sorted(tally.items())))
    print("loads: %d new, %d model checks failed, %.0f s" % (len(compacted), failures, time.time() - start))
    return 0


def chain_part(faults):
    judge = SHIFT
    return {fault: judge.chain_test(fault_sim.Site(judge.model, *fault)) for fault in faults}


def cause_part(faults):
    judge = SHIFT
    found = {}
    for fault in faults:
        result, stopped = judge.chain_test(fault_sim.Site(judge.model, *fault))
        if result is not None:
            found[fault] = "shift effect unknown"
        elif not observers(judge.model, fault):
            found[fault] = unobserved_cause(judge.model, fault)
        else:
            found[fault] = cause(fault)
    return found


def run_parts(function, items, jobs):
    parts = [items[index::jobs * 4] for index in range(jobs * 4)]
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        return pool.map(function, parts, chunksize=1)


SHIFT = None


def detect_part(faults):
    judge, chain_of = DETECT
    hits = {}
    for fault in faults:
        site = fault_sim.Site(judge.model, *fault)
        mask, unknown = judge.capture_test(site, chain_of[fault][1])
        if mask:
            hits[fault] = mask
    return hits


DETECT = None


def detect_all(judge, model, loads, faults, chain_of, jobs):
    """Masks of the loads that detect each fault, for the faults detected."""
    global DETECT
    masks = [0] * len(model.registers)
    for pattern, load in enumerate(loads):
        for register, place in enumerate(model.register_place):
            if load[place]:
                masks[register] |= 1 << pattern
    judge.capture = fault_sim.Capture(model, masks, len(loads))
    DETECT = (judge, chain_of)
    hits = {}
    for part in run_parts(detect_part, faults, jobs):
        hits.update(part)
    return hits


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
