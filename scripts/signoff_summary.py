import re
import sys
from pathlib import Path

FIGURES = {
    "scan-sim": r"^(chain \d: \d+ registers,|capture|SCAN (PASS|FAIL)|ERROR|no layout)",
    "reset-sim": r"^(reset:|RESET (PASS|FAIL)|ERROR|no layout)",
    "ir-drop": r"^(load|pass|FAIL|note|ir drop|no layout)",
    "hold-buffers": r"^(pass|FAIL)  hold buffers|^no layout",
    "floorplan-check": r"^(FAIL|note|floorplan check)|^no layout",
    "port-timing": r"^(PORT (PASS|FAIL)|worst|duty)",
    "host-sim": r"^(HOST (PASS|FAIL|violations|worst)|ERROR)",
    "spare-distance": r"^(spare cells|complete islands|distance largest|cells over|spare distance)",
    "metal-eco-layers": r"^base layers: ",
    "eco-equiv-base": r"Verdict",
    "gate-faults": r"^(fault-free|fault runs|gate faults|GATE FAULTS|broken run)",
    "scan-sim-timed": r"^(sdf |timing checks|scan timed|capture: \d+ registers|SCAN (PASS|FAIL)|ERROR|no layout)",
    "fault-model": r"^(fault coverage|test coverage|FAULT MODEL|proof contradicted)",
    "repair-bench": r"^(INFO .*(lost|largest)|rows_meet:|rx_restart:|cut_last:)",
    "sensor-timing": r"^SENSOR (PASS|FAIL)",
}


def own_rows(path):
    """Rows of the project's own checks: keys without a colon."""
    rows = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


folder = Path(sys.argv[1])
pending = own_rows(Path(sys.argv[2]))
checks = sys.argv[3:]
lines = []
failed = 0
opened = 0

# sign-off
signoff_log = (folder / "signoff.log").read_text(errors="replace").splitlines()
verdict = next((line for line in reversed(signoff_log) if line.startswith("SIGNOFF ")), "SIGNOFF ERROR: no verdict")
status = int((folder / "signoff.status").read_text())
lines += ["sign-off", f"  {verdict}", ""]
failed += status != 0

# own checks
lines.append("own checks")
for check in checks:
    status = int((folder / f"{check}.status").read_text())
    log = (folder / f"{check}.log").read_text(errors="replace").splitlines()
    if status == 0 and any(line.startswith("OPEN  ") for line in log):
        state = "open, items on the pending list"
        opened += 1
    elif status == 0:
        state = "pass"
        if check in pending:
            state = "FAIL (pending row with nothing failing)"
            failed += 1
    elif check in pending:
        state = "open"
        opened += 1
    else:
        state = "FAIL"
        failed += 1
    lines.append(f"  {check}: {state}")
    lines += [f"    {line}" for line in log if re.search(FIGURES[check], line) or line.startswith("OPEN  ")]
    if check in pending and status != 0:
        lines.append(f"    pending: {pending[check]}")

# A row for a check of another release is listed; any other row fails.
for key in sorted(set(pending) - set(checks)):
    if key.split("/")[0] in checks and "/" in key:
        continue
    if key in FIGURES:
        lines.append(f"  {key}: pending row for a check that this release does not run")
    else:
        lines.append(f"  {key}: pending row for no check")
        failed += 1

result = "FAIL" if failed else "OPEN" if opened or "OPEN" in verdict else "PASS"
lines += ["", f"signoff summary: {result}"]
text = "\n".join(lines) + "\n"
(folder / "summary.txt").write_text(text)
print(text, end="")
sys.exit(1 if failed else 0)
