#!/usr/bin/env python3
"""Writes a copy of a GDS with one 10 x 10 um square added on a layer near the centre of its top
cell, 3 um clear of that layer's shapes, for the per-layer comparison's failing case outside the
corrected areas.

python3 tests/cases/gen_gds_square_bad.py GOOD.gds BAD.gds LAYER DATATYPE
"""

import sys

import klayout.db as db

SIDE = 10.0
CLEAR = 3.0
SEARCH_UM = 200.0


def main():
    source, target, layer, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    side, clear, step = round(SIDE / layout.dbu), round(CLEAR / layout.dbu), round(1.0 / layout.dbu)
    centre = top.bbox().center()
    index = layout.find_layer(layer, datatype)
    near = db.Region()
    if index is not None:
        reach = round(SEARCH_UM / layout.dbu) + side + clear
        near = db.Region(top.begin_shapes_rec_touching(index, db.Box(centre, centre).enlarged(reach, reach)))
    box = None
    for offset in range(0, round(SEARCH_UM / layout.dbu), step):
        candidate = db.Box(centre.x, centre.y + offset, centre.x + side, centre.y + offset + side)
        if near.interacting(db.Region(candidate.enlarged(clear, clear))).is_empty():
            box = candidate
            break
    if box is None:
        sys.exit(f"gen_gds_square_bad: no clear place for a square within {SEARCH_UM} um of the centre")
    top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(target)
    print(f"{target}: one {layer}/{datatype} square added at {box} of {top.name}")


if __name__ == "__main__":
    main()
