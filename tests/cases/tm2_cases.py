"""Usage: python3 tests/cases/tm2_cases.py FOLDER"""

import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)


def write(path, lines, inductors=()):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(*TOP_METAL2)
    for x, y, width, length in lines:
        top.shapes(layer).insert(db.DBox(x, y, x + length, y + width))
    for box in inductors:
        top.shapes(layout.layer(*INDUCTOR)).insert(db.DBox(*box))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # LINES
    # Each is (x, y, width, length) in um and runs along x. TM2.bR must flag the first pair, and pass the
    # same lines 6 um apart, 4 um and exactly 5 um lines 3 um apart, wide lines 3 um apart over a 40 um
    # run, and wide lines 3 um apart inside an inductor region.
    write(os.path.join(folder, "tm2_close.gds"), [
        (0, 0, 10, 200), (0, 13, 10, 200),
    ])
    write(os.path.join(folder, "tm2_clean.gds"), [
        (0, 0, 10, 200), (0, 16, 10, 200),
        (0, 100, 4, 200), (0, 107, 4, 200),
        (0, 200, 10, 40), (0, 213, 10, 40),
        (0, 300, 5, 200), (0, 308, 5, 200),
        (0, 400, 10, 200), (0, 413, 10, 200),
    ], inductors=[(-10, 390, 210, 433)])


if __name__ == "__main__":
    main()
