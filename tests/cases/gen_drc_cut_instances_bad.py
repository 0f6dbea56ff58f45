#!/usr/bin/env python3
"""Writes a copy of the top's GDS with two small cells added, each placed twice in the top cell,
for drc-cut's failing case where a deck reports a marker once in its cell for every instance.

python3 tests/cases/gen_drc_cut_instances_bad.py GOOD.gds BAD.gds

- drc_cut_bad_passiv, a Passiv square of 1 x 1 um (the main deck's Pas.a asks for 2.1 um), at
  (1000, 399) um, 2.78 um south of the south cut line (the core shrunk by 20 um, y = 401.78 um),
  and at (500, 340) um, in the strip between the pad row and the core ring, outside every
  exclusion of the check.
- drc_cut_bad_salblock, a SalBlock square of 0.3 x 0.3 um (the maximal deck's Sal.a asks for
  0.42 um; the main deck has no SalBlock rule), at (690, 399) um, on the south cut line and in
  the 50 um margin of the maximal deck's first south tile (x = 0 to 660 um), and at (300, 340) um,
  inside that tile and outside every exclusion.

Each cell's two instances stand in the same context (nothing of its layer within CLEAR um), so
the deck reports its markers in the cell and lists one of the two instances. The check must fail
on Pas.a at (500.5, 340.5) and on Sal.a at (300.15, 340.15), whichever instance the report names.
The places are those of the top's floorplan; the script stops where one is not clear.
"""

import sys

import klayout.db as db

CLEAR = 5.0
# (cell, layer, datatype, side in um, [(x, y) of each instance's lower left corner in um])
CASES = [
    ("drc_cut_bad_passiv", 9, 0, 1.0, [(1000.0, 399.0), (500.0, 340.0)]),
    ("drc_cut_bad_salblock", 28, 0, 0.3, [(690.0, 399.0), (300.0, 340.0)]),
]


def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for name, layer, datatype, side, places in CASES:
        index = layout.layer(layer, datatype)
        cell = layout.create_cell(name)
        cell.shapes(index).insert(db.DBox(0.0, 0.0, side, side))
        for x, y in places:
            near = db.DBox(x, y, x + side, y + side).enlarged(CLEAR, CLEAR)
            hits = list(top.begin_shapes_rec_touching(index, near))
            if hits:
                sys.exit(f"gen_drc_cut_instances_bad: {layer}/{datatype} shapes within {CLEAR} um of ({x}, {y})")
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))
        print(f"{target}: cell {name} ({layer}/{datatype} square of {side} um) at "
              + ", ".join(f"({x}, {y})" for x, y in places) + f" in {top.name}")
    options = db.SaveLayoutOptions()
    # without the write time, the same input gives the same file, and drc-cut reuses its run
    options.gds2_write_timestamps = False
    layout.write(target, options)


if __name__ == "__main__":
    main()
