#!/usr/bin/env python3
# ============================================================================
# make_gds_case.py     Bad input of scripts/check_gds_rules.py
# ============================================================================
# Writes a small GDS, top cell dwp, 20 x 10 um, in which every cut layer
# from V1 to V7 has one cut held inside its metal, and two faults:
#
#   - a V7 array where an M7 strap ends 23 nm into an M8 strap, with 32 nm
#     cuts that stick 9 nm out of the M8 strap (the grid fault of the issue
#     that this check was written for);
#   - an M2 line end, 18 nm wide, 20 nm from the side of a wider M2 shape,
#     a gap that needs 25 nm.
#
# The file is generated at each self-test run and not committed.

import sys

import klayout.db as db

LAYERS = {"M1": 19, "V1": 21, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)} | \
         {f"V{n}": 10 * n + 5 for n in range(2, 10)}


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dwp")

    def draw(name, x1, y1, x2, y2):
        top.shapes(layout.layer(LAYERS[name], 0)).insert(db.DBox(x1, y1, x2, y2))

    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 10))

    # One held cut on each level, at x = 1 + 2 (n - 1) um
    for level in range(1, 8):
        x = 1.0 + 2.0 * (level - 1)
        draw(f"M{level}", x - 0.1, 1.0, x + 0.1, 1.2)
        draw(f"M{level + 1}", x - 0.1, 1.0, x + 0.1, 1.2)
        draw(f"V{level}", x - 0.016, 1.084, x + 0.016, 1.116)

    # The grid fault: M7 ends at y 6.233, the M8 strap starts at 6.21
    draw("M7", 3.054, 2.0, 3.598, 6.233)
    draw("M8", 2.0, 6.21, 8.0, 7.91)
    for n in range(7):
        x = 3.092 + 0.078 * n
        draw("V7", x, 6.201, x + 0.032, 6.233)

    # An M2 line end 20 nm from the side of a wider M2 shape, and M3 wires
    draw("M2", 10.0, 5.0, 10.5, 5.018)
    draw("M2", 10.52, 4.9, 10.72, 5.1)
    draw("M3", 12.0, 5.0, 12.018, 6.0)
    draw("M3", 12.054, 5.0, 12.072, 6.0)

    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
