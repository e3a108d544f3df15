# usage: python3 tests/cases/topmetal2_wide_cases.py OUT.gds
import sys

import klayout.db as db

# name, boxes (x1, y1, x2, y2) in um, markers that signoff/decks/topmetal2_wide.drc must give
CASES = [
    ("wide pair 4 um apart over 100 um", [(0, 0, 100, 12), (0, 16, 100, 28)], 1),
    ("wide and narrow 4 um apart over 60 um", [(0, 0, 100, 12), (20, 16, 80, 18)], 1),
    ("two narrow lines 3 um apart", [(0, 0, 100, 2), (0, 5, 100, 7)], 0),
    ("wide pair 4 um apart over 40 um", [(0, 0, 40, 12), (0, 16, 40, 28)], 0),
    ("wide pair 5 um apart", [(0, 0, 100, 12), (0, 17, 100, 29)], 0),
    ("narrow stub on a wide line", [(0, 0, 100, 12), (50, 12, 52, 100)], 0),
    ("narrow pair 4 um apart on a wide line", [(0, 0, 100, 12), (10, 12, 12, 100), (16, 12, 18, 100)], 0),
    ("narrow arm 66 um from a wide arm", [(0, 0, 100, 12), (0, 12, 2, 80), (2, 78, 100, 80)], 0),
    ("notch of 4 um beside a wide arm", [(0, 0, 100, 12), (0, 12, 2, 18), (2, 16, 100, 18)], 1),
]
ROW_PITCH = 200.0


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cases")
    topmetal2 = layout.layer(134, 0)
    for row, (_, boxes, _) in enumerate(CASES):
        for x1, y1, x2, y2 in boxes:
            top.shapes(topmetal2).insert(db.DBox(x1, y1 + row * ROW_PITCH, x2, y2 + row * ROW_PITCH))
    layout.write(sys.argv[1])
    for row, (name, _, markers) in enumerate(CASES):
        print(f"case {row + 1} at y {row * ROW_PITCH:.0f} um: {name}, {markers} marker(s)")
    print(f"markers expected: {sum(case[2] for case in CASES)}")


if __name__ == "__main__":
    main()
