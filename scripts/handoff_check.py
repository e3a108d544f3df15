import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

PORTS = {"sen_in": r"sen_d[01]\[\d+\]", "spi_in": r"spi_mosi|spi_cs_n",
         "spi_out": r"spi_miso", "res_out": r"res_d\[\d+\]|res_valid"}
OUTPUTS = ("spi_out", "res_out")
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
PHYSICAL = r"sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+"
SIDES = {"max": "setup", "min": "hold"}


class Checks:
    def __init__(self, error_ns):
        self.error_ns = error_ns
        self.rows = []
        self.failed = 0

    def close(self, section, item, value, reference, tolerance=None, upper=None):
        """A figure against its reference, within the bound, and not above upper."""
        tolerance = self.error_ns if tolerance is None else tolerance
        ok = value is not None and reference is not None and abs(value - reference) <= tolerance + 1e-9
        if ok and upper is not None:
            ok = value <= upper + tolerance + 1e-9
        self.add(section, item, fmt(value), fmt(reference),
                 fmt(None if value is None or reference is None else value - reference), ok)

    def add(self, section, item, value, reference, delta, ok):
        self.rows.append((section, item, value, reference, delta, "pass" if ok else "FAIL"))
        if not ok:
            self.failed += 1


def fmt(value):
    return "missing" if value is None else f"{value:.4f}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_rows(path):
    if not path.is_file():
        return None
    rows = []
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            rows.append(line.split("\t"))
    return rows


def slacks(rows, tag):
    """(group, side, class) to slack for rows of one tag."""
    found = {}
    for row in rows or []:
        if row[0] == tag and len(row) == 6:
            found[(row[1], row[2], row[3])] = float(row[4])
    return found


def item_ns(report, name):
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            match = re.match(r"(-?[\d.]+) ns", item["text"])
            return float(match.group(1)) if match else None
    return None


def signoff_slack(sta_tsv, side, group, kind):
    """Worst slack that sign-off gives a port group.

    An output's slack is that of its port. For inputs, sign-off keeps the
    worst path of each endpoint, so the figure is the worst endpoint whose
    worst path starts at the group; the scan data pins (SCD) are the class
    crossing.
    """
    if not sta_tsv.is_file():
        return None
    worst = None
    for line in sta_tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if group in OUTPUTS:
            found = fields[3] == "1" and re.fullmatch(PORTS[group], fields[5])
        else:
            crossing = fields[5].endswith("/SCD")
            found = re.fullmatch(PORTS[group], fields[6]) and crossing == (kind == "crossing")
        if found:
            slack = float(fields[4])
            worst = slack if worst is None else min(worst, slack)
    return worst


def netlist(path):
    """Ports and instance count by master of a flat Verilog netlist."""
    text = path.read_text()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = {name.strip() for name in header.group(1).split(",")} if header else set()
    masters = Counter(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    for word in ("module", "input", "output", "inout", "wire", "assign"):
        masters.pop(word, None)
    return ports, masters


def def_components(path):
    masters = Counter()
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters[line.split()[2]] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check-dir", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--handoff-dir", type=Path, required=True)
    parser.add_argument("--layout-dir", type=Path, required=True)
    parser.add_argument("--error-ns", type=float, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    checks = Checks(args.error_ns)
    report = json.loads(args.report.read_text())
    figures = report["figures"]
    run_dir = args.report.parent

    # the layout that sign-off passed
    for name, path in (("ocala_fpr.def", args.layout_dir / "ocala_fpr.def"),
                       ("ocala_fpr.gds", args.handoff_dir / "gds" / "ocala_fpr.gds")):
        # the layout under test by its own path, since an ECO's report also
        # lists the start layout of its frozen check
        keys = [key for key in report["inputs"] if key == (args.layout_dir / name).as_posix()]
        ok = len(keys) == 1 and path.is_file() and sha256(path) == report["inputs"][keys[0]]
        checks.add("layout", f"{path} is sign-off's {name}", "sha256", "sha256", "", ok)
    for corner in args.corners:
        copy = args.handoff_dir / "spef" / f"ocala_fpr_{corner}.spef"
        source = run_dir / "parasitics" / f"{corner}.spef"
        ok = copy.is_file() and source.is_file() and sha256(copy) == sha256(source)
        checks.add("layout", f"{copy.name} is sign-off's extraction", "sha256", "sha256", "", ok)

    # netlists against the layout's components
    components = def_components(args.layout_dir / "ocala_fpr.def")
    lvs_ports, lvs = netlist(args.handoff_dir / "verilog" / "ocala_fpr_lvs.v")
    sim_ports, sim = netlist(args.handoff_dir / "verilog" / "ocala_fpr.v")
    checks.add("netlist", "LVS netlist: instances of the DEF", str(sum(lvs.values())),
               str(sum(components.values())), "", lvs == components)
    checks.add("netlist", "LVS netlist: supply ports", str(len(SUPPLIES & lvs_ports)), str(len(SUPPLIES)), "",
               SUPPLIES <= lvs_ports)
    dropped = {master for master in components if sim[master] == 0}
    kept = all(sim[master] in (0, count) for master, count in components.items()) and not set(sim) - set(components)
    physical = all(re.fullmatch(PHYSICAL, master) for master in dropped)
    checks.add("netlist", "timing netlist: instances less the physical cells", str(sum(sim.values())),
               str(sum(count for master, count in components.items() if master not in dropped)), "",
               kept and physical)
    checks.add("netlist", "timing netlist: supply ports", str(len(SUPPLIES & sim_ports)), "0", "",
               not SUPPLIES & sim_ports)

    crossings = []
    credits = []
    for corner in args.corners:
        flat_rows = read_rows(args.check_dir / f"flat_{corner}.tsv")
        model_rows = read_rows(args.check_dir / f"model_{corner}.tsv")
        flat = slacks(flat_rows, "flat")
        flat_plain = slacks(flat_rows, "flat_no_crpr")
        model = slacks(model_rows, "model")

        # abstract
        lef = {row[1]: row[2:] for row in model_rows or [] if row[0] == "lef"}
        for name in ("width", "height", "pins"):
            value, reference = lef.get(name, [None, None])
            checks.add(f"lef {corner}", name, value or "missing", reference or "missing", "",
                       value is not None and float(value) == float(reference))

        # flat timing against sign-off
        for side, check in SIDES.items():
            checks.close(f"flat {corner}", f"worst {check}", flat.get(("design", side, "all")),
                         figures.get(f"{check}_slack_func_{corner}_ns"))
            outputs = [flat.get((group, side, "budget")) for group in OUTPUTS]
            worst = None if None in outputs else min(outputs)
            checks.close(f"flat {corner}", f"output {check}", worst, item_ns(report, f"output_{check}/func/{corner}"))
            sta_tsv = run_dir / "timing" / "func" / corner / "sta.tsv"
            for group in PORTS:
                for kind in ("budget", "crossing"):
                    if kind == "budget" or (group, side, kind) in flat:
                        checks.close(f"flat {corner}", f"{group} {check}" + (" scan in" if kind == "crossing" else ""),
                                     flat.get((group, side, kind)), signoff_slack(sta_tsv, side, group, kind))

        # each model against flat timing
        # The model holds no clock reconvergence credit between the register
        # that launches a port and a clock that leaves the chip, so it is held
        # to flat timing without that credit, and may not read more than the
        # bound above flat timing with it.
        for group in PORTS:
            for side, check in SIDES.items():
                key = (group, side, "budget")
                checks.close(f"model {corner}", f"{group} {check}", model.get(key), flat_plain.get(key),
                             upper=flat.get(key))
                if None not in (flat.get(key), flat_plain.get(key)) and flat[key] - flat_plain[key] > 1e-6:
                    credits.append((corner, f"{group} {check}", flat[key], flat_plain[key], model.get(key)))
            key = (group, "max", "crossing")
            if key in flat or key in model:
                crossings.append((corner, group, model.get(key), flat.get(key)))

    # written SDC on the hand-off netlist and SPEF against sign-off
    for corner in args.corners:
        for mode in args.modes:
            rows = read_rows(args.check_dir / f"sdc_{mode}_{corner}.tsv")
            found = {row[2]: float(row[3]) for row in rows or [] if row[0] == "sdc"}
            for side, check in SIDES.items():
                checks.close(f"sdc {corner}", f"{mode} worst {check}", found.get(side),
                             figures.get(f"{check}_slack_{mode}_{corner}_ns"))

    lines = [
        "Read-back of the hand-off views",
        "===============================",
        "",
        f"Written by scripts/handoff_check.py. Slacks in ns, held to {args.error_ns * 1000:.0f} ps.",
        "",
    ]
    width = [max(len(str(row[column])) for row in checks.rows + [("check", "item", "value", "reference",
                                                                  "difference", "result")])
             for column in range(6)]
    rule = "  ".join("=" * size for size in width)
    lines += [rule, "  ".join(title.ljust(size) for title, size in
                              zip(("check", "item", "value", "reference", "difference", "result"), width)), rule]
    for row in checks.rows:
        lines.append("  ".join(str(cell).ljust(size) for cell, size in zip(row, width)).rstrip())
    lines += [rule, ""]
    if crossings:
        lines += [
            "Paths from the sensor inputs into clk_core end on the scan data pins of the chains'",
            "first flops, which the sensor crossing's max_delay bounds without clock latency. A",
            "setup arc of the model counts that latency, so the model reads them optimistic, and",
            "they are not held to the bound.",
            "",
        ]
        for corner, group, value, reference in crossings:
            lines.append(f"- {corner}, {group}: model {fmt(value)} ns, flat {fmt(reference)} ns")
        lines.append("")
    if credits:
        lines += [
            "The model rows are held to flat timing without the reconvergence credit, which",
            "flat timing gives where a port's register and the forwarded res_clk share a tree:",
            "",
        ]
        for corner, item, with_credit, without, value in credits:
            lines.append(f"- {corner}, {item}: flat {with_credit:.4f} ns with the credit, "
                         f"{without:.4f} ns without, model {fmt(value)} ns")
        lines.append("")
    passed = len(checks.rows) - checks.failed
    lines.append(f"{passed} passed, {checks.failed} failed")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
