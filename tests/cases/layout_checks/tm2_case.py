#!/usr/bin/env python3
# TopMetal2 spacing case

import sys

import klayout.db as db

# Pairs of lines: width of each, space, overlap of their runs, and whether the rule is broken
PAIRS = [
    (6.0, 6.0, 4.0, 100.0, True),
    (6.0, 2.0, 4.0, 100.0, True),
    (6.0, 6.0, 4.0, 40.0, False),
    (2.0, 2.0, 3.0, 100.0, False),
    (10.0, 10.0, 6.0, 100.0, False),
    (5.0, 5.0, 4.0, 100.0, False),
]


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    metal = layout.layer(134, 0)
    x = 0.0
    for first, second, space, overlap, _ in PAIRS:
        top.shapes(metal).insert(db.DBox(x, 0.0, x + first, 100.0))
        left = x + first + space
        top.shapes(metal).insert(db.DBox(left, 100.0 - overlap, left + second, 200.0 - overlap))
        x = left + second + 40.0
    layout.write(sys.argv[1])
    print("wrote %s with %d pairs, %d breaking the rule" % (sys.argv[1], len(PAIRS), sum(p[4] for p in PAIRS)))


if __name__ == "__main__":
    main()
