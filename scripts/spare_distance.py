import argparse
import math
import os
import re
import statistics
import sys
import time
from pathlib import Path

KIT_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LEF = KIT_REF / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
SRAM_LEF_DIR = KIT_REF / "sg13g2_sram" / "lef"
ROLES = "inv_a,inv_b,nand2,nor2,a22oi,xor2,mux2,buf8,flop_a,flop_b,tielo"
SPARE = re.compile(r"spare_(\d+)_(\w+)")
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_IOPad", "sg13g2_Filler")
PHYSICAL_NAMES = ("sg13g2_antennanp", "sg13g2_Corner")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
BIN = 50.0


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []

    def say(self, text):
        self.lines.append(text)
        print(text, flush=True)


def read_lefs(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                for line in handle:
                    tokens = line.split()
                    if not tokens:
                        continue
                    if tokens[0] == "MACRO" and len(tokens) > 1:
                        macro = tokens[1]
                    elif tokens[0] == "SIZE" and macro is not None:
                        try:
                            sizes[macro] = (float(tokens[1]), float(tokens[3]))
                        except (IndexError, ValueError):
                            raise CheckError(f"bad SIZE for {macro} in LEF {path}")
                    elif tokens[0] == "END" and tokens[1:2] == [macro]:
                        macro = None
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
    if not sizes:
        raise CheckError("no MACRO with a SIZE in the LEF files")
    return sizes


def parse_component(tokens, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise CheckError(f"COMPONENTS does not parse near line {number}: {' '.join(tokens[:6])}")
    name, master = tokens[1], tokens[2]
    for index in range(3, len(tokens) - 1):
        if tokens[index] != "+" or tokens[index + 1] not in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            continue
        if tokens[index + 1] == "UNPLACED":
            return name, master, None
        place = tokens[index + 2:index + 7]
        if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
            raise CheckError(f"bad placement of {name} near line {number}")
        try:
            return name, master, (int(place[1]), int(place[2]), place[4])
        except ValueError:
            raise CheckError(f"bad placement of {name} near line {number}")
    return name, master, None


def read_def(path):
    units = None
    die = None
    header = None
    components = []
    pending = []
    finished = False
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue

                # inside the components section
                if header is not None and not finished:
                    if tokens[:2] == ["END", "COMPONENTS"]:
                        if pending:
                            raise CheckError(f"COMPONENTS does not parse: unterminated entry before line {number}")
                        finished = True
                        if units is not None and die is not None:
                            break
                        continue
                    pending.extend(tokens)
                    while ";" in pending:
                        end = pending.index(";")
                        components.append(parse_component(pending[:end], number))
                        pending = pending[end + 1:]
                    continue

                # header statements
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    try:
                        units = int(tokens[3])
                    except (IndexError, ValueError):
                        raise CheckError(f"bad UNITS line {number}")
                elif tokens[0] == "DIEAREA":
                    numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                    if len(numbers) < 4:
                        raise CheckError(f"bad DIEAREA line {number}")
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif tokens[0] == "COMPONENTS" and header is None:
                    try:
                        header = int(tokens[1])
                    except (IndexError, ValueError):
                        raise CheckError(f"bad COMPONENTS header line {number}")
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")

    if units is None or units <= 0:
        raise CheckError("no UNITS DISTANCE MICRONS in the DEF")
    if die is None:
        raise CheckError("no DIEAREA in the DEF")
    if header is None:
        raise CheckError("no COMPONENTS section in the DEF")
    if not finished:
        raise CheckError(f"COMPONENTS section ends without END COMPONENTS after {len(components)} of {header}")
    if len(components) != header:
        raise CheckError(f"COMPONENTS header says {header}, section holds {len(components)}")
    return units, die, components


def kind_of(name, master):
    if SPARE.fullmatch(name):
        return "spare"
    if master.startswith("RM_IHPSG13_"):
        return "sram"
    if not master.startswith("sg13g2_") or master.startswith(PHYSICAL) or master in PHYSICAL_NAMES:
        return "physical"
    return "logic"


def box_of(placement, size, units):
    x, y, orient = placement
    width, height = size
    if orient in TURNED:
        width, height = height, width
    left, bottom = x / units, y / units
    return left, bottom, left + width, bottom + height


def crosses(cell, centroid, srams):
    left, right = sorted((cell[0], centroid[0]))
    bottom, top = sorted((cell[1], centroid[1]))
    for box in srams:
        if left < box[2] and right > box[0] and bottom < box[3] and top > box[1]:
            return True
    return False


def reach(point, island):
    # largest manhattan distance to any member, from the extremes of x+y and x-y
    plus = point[0] + point[1]
    minus = point[0] - point[1]
    return max(plus - island["plus"][0], island["plus"][1] - plus,
               minus - island["minus"][0], island["minus"][1] - minus)


def gap(box, other):
    horizontal = max(0.0, other[0] - box[2], box[0] - other[2])
    vertical = max(0.0, other[1] - box[3], box[1] - other[3])
    return horizontal + vertical


def nearest(cells, islands, srams, crossing_allowed):
    results = []
    bins = {}
    for cell in cells:
        key = (math.floor(cell[2][0] / BIN), math.floor(cell[2][1] / BIN))
        bins.setdefault(key, []).append(cell)

    # per bin, islands in order of a lower bound; a cell stops once the bound exceeds its best
    for (column, row), group in bins.items():
        area = (column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN)
        order = sorted((gap(area, island["box"]), index) for index, island in enumerate(islands))
        for name, master, centre in group:
            best = math.inf
            best_island = None
            for bound, index in order:
                if bound >= best:
                    break
                island = islands[index]
                distance = round(reach(centre, island), 4)
                if distance >= best:
                    continue
                if not crossing_allowed and crosses(centre, island["centroid"], srams):
                    continue
                best, best_island = distance, island["number"]
            results.append((best, name, master, centre, best_island))
    return results


def show(distance):
    return "no island" if distance == math.inf else f"{distance:.2f} um"


def run(arguments, report):
    roles = [role.strip() for role in arguments.roles.split(",") if role.strip()]
    if not roles:
        raise CheckError("no required roles given")
    lefs = arguments.lef or [CELL_LEF] + sorted(SRAM_LEF_DIR.glob("*.lef"))
    report.say(f"def: {arguments.def_file}")
    report.say(f"lef files: {len(lefs)}")
    crossing_allowed = not arguments.no_macro_crossing
    if crossing_allowed:
        report.say(f"rule: every member of a complete island within {arguments.limit:g} um Manhattan of the cell; islands across an SRAM count")
    else:
        report.say(f"rule: every member of a complete island within {arguments.limit:g} um Manhattan of the cell; "
                   "no SRAM in the box spanned by the cell and the island centroid (--no-macro-crossing)")
    report.say(f"required roles: {', '.join(roles)}")

    # views and layout
    sizes = read_lefs(lefs)
    units, die, components = read_def(arguments.def_file)
    report.say(f"units: {units} per micron")
    report.say(f"die area: ({die[0] / units:.3f}, {die[1] / units:.3f}) to ({die[2] / units:.3f}, {die[3] / units:.3f}) um")

    # sort the components
    missing = set()
    cells = []
    spares = []
    srams = []
    unplaced = 0
    for name, master, placement in components:
        kind = kind_of(name, master)
        if kind == "physical":
            continue
        if master not in sizes:
            missing.add(master)
            continue
        if placement is None:
            unplaced += 1
            continue
        box = box_of(placement, sizes[master], units)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if kind == "sram":
            srams.append((name, master, box))
        elif kind == "spare":
            spares.append((name, master, centre))
        else:
            cells.append((name, master, centre))
    if missing:
        shown = ", ".join(sorted(missing)[:5])
        raise CheckError(f"{len(missing)} masters missing from the LEF files: {shown}")
    report.say(f"sram boxes: {len(srams)}")
    for name, master, box in sorted(srams):
        report.say(f"  {name} {master} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")

    # islands
    islands = {}
    for name, master, centre in spares:
        number, role = SPARE.fullmatch(name).groups()
        islands.setdefault(number, {"number": f"spare_{number}", "members": {}})["members"][role] = centre
    complete = []
    incomplete = []
    for number in sorted(islands, key=int):
        island = islands[number]
        lacking = [role for role in roles if role not in island["members"]]
        if lacking:
            incomplete.append((island["number"], lacking))
            continue
        points = list(island["members"].values())
        x_values = [point[0] for point in points]
        y_values = [point[1] for point in points]
        island["box"] = (min(x_values), min(y_values), max(x_values), max(y_values))
        island["centroid"] = (sum(x_values) / len(points), sum(y_values) / len(points))
        island["plus"] = (min(x + y for x, y in points), max(x + y for x, y in points))
        island["minus"] = (min(x - y for x, y in points), max(x - y for x, y in points))
        complete.append(island)

    # counts
    report.say(f"components: {len(components)}")
    report.say(f"logic cells: {len(cells)}")
    if unplaced:
        report.say(f"unplaced cells: {unplaced} (left out)")
    share = 100.0 * len(spares) / len(cells) if cells else 0.0
    report.say(f"spare cells: {len(spares)} ({share:.2f} % of logic cells)")
    report.say(f"islands: {len(islands)}")
    report.say(f"complete islands: {len(complete)}")
    report.say(f"incomplete islands: {len(incomplete)}")
    for number, lacking in incomplete:
        report.say(f"  {number} missing {', '.join(lacking)}")
    if not cells:
        raise CheckError("no logic cells")
    if not complete:
        raise CheckError("no complete spare island")

    # distances
    results = nearest(cells, complete, [box for _, _, box in srams], crossing_allowed)
    distances = sorted(result[0] for result in results)
    percentile = distances[math.ceil(0.99 * len(distances)) - 1]
    report.say(f"distance largest: {show(distances[-1])}")
    report.say(f"distance 99th percentile: {show(percentile)}")
    report.say(f"distance median: {show(statistics.median(distances))}")
    report.say("worst cells:")
    for distance, name, master, centre, island in sorted(results, key=lambda result: (-result[0], result[1]))[:10]:
        report.say(f"  {name} {master} at ({centre[0]:.2f}, {centre[1]:.2f}): {show(distance)}, nearest {island or '-'}")
    over = sum(1 for distance in distances if distance > arguments.limit)
    report.say(f"cells over {arguments.limit:g} um: {over}")
    if over:
        raise CheckError(f"{over} logic cells over {arguments.limit:g} um from a complete island")


def main():
    parser = argparse.ArgumentParser(description="Check that every logic cell has a complete spare-cell island nearby.")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF of the chip")
    parser.add_argument("--lef", action="append", type=Path, help="LEF with master sizes, repeatable (default: stdcell LEF and the SRAM LEFs)")
    parser.add_argument("--roles", default=ROLES, help=f"comma-separated roles an island needs (default: {ROLES})")
    parser.add_argument("--limit", type=float, default=200.0, help="largest distance in um (default: 200)")
    parser.add_argument("--no-macro-crossing", action="store_true", help="an island counts only if no SRAM lies between it and the cell")
    parser.add_argument("--out", type=Path, help="also write the report to this file")
    arguments = parser.parse_args()

    report = Report()
    start = time.monotonic()
    try:
        run(arguments, report)
        verdict = "spare distance: PASS"
    except CheckError as error:
        verdict = f"spare distance: FAIL ({error})"
    report.say(verdict)
    print(f"run time: {time.monotonic() - start:.1f} s", file=sys.stderr)

    if arguments.out:
        try:
            arguments.out.write_text("\n".join(report.lines) + "\n")
        except OSError as error:
            print(f"spare distance: FAIL (cannot write {arguments.out}: {error.strerror})")
            return 1
    return 0 if verdict.endswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
