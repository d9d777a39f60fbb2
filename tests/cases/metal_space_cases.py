"""Writes the small layouts that test scripts/check_metal_space.py (generated at test time).

Usage: metal_space_cases.py OUTDIR

clean.gds    M2 lines 18 nm apart side to side, M3 line ends 31 nm apart: no marker
tips.gds     two M2 line ends (18 nm edges) 12 nm apart, a gap that only the
             short edges face: one marker
corner.gds   two M3 rectangles whose corners are 10 nm apart on the diagonal: one marker
placed.gds   a cell with one 14 nm M3 gap between line ends, placed twice: two markers
no_m3.gds    M2 only: the check cannot run
"""

import os
import sys

import klayout.db as db


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.Box(x1, y1, x2, y2))


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_top")
    return layout, top, layout.layer(20, 0), layout.layer(30, 0)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    layout, top, m2, m3 = new_layout()
    box(top, m2, 0, 0, 500, 18)
    box(top, m2, 0, 36, 500, 54)
    box(top, m3, 0, 100, 18, 300)
    box(top, m3, 0, 331, 18, 500)
    layout.write(os.path.join(out, "clean.gds"))

    layout, top, m2, m3 = new_layout()
    box(top, m2, 0, 0, 200, 18)
    box(top, m2, 212, 0, 400, 18)
    box(top, m3, 0, 100, 18, 300)
    layout.write(os.path.join(out, "tips.gds"))

    layout, top, m2, m3 = new_layout()
    box(top, m2, 0, 0, 200, 18)
    box(top, m3, 0, 100, 100, 200)
    box(top, m3, 107, 207, 200, 300)
    layout.write(os.path.join(out, "corner.gds"))

    layout, top, m2, m3 = new_layout()
    box(top, m2, 0, 0, 200, 18)
    child = layout.create_cell("case_child")
    box(child, m3, 0, 0, 18, 100)
    box(child, m3, 0, 114, 18, 200)
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(1000, 0)))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(2000, 0)))
    layout.write(os.path.join(out, "placed.gds"))

    layout, top, m2, m3 = new_layout()
    box(top, m2, 0, 0, 200, 18)
    layout.write(os.path.join(out, "no_m3.gds"))


if __name__ == "__main__":
    main()
