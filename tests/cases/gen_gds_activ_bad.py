#!/usr/bin/env python3
"""Writes a copy of a GDS with one Activ fill shape (1/22) moved by 0.5 um, for the per-layer
comparison's failing case. A GDS without Activ fill gets one 5 x 5 um Activ fill shape at the
centre of its top cell instead.

python3 tests/cases/gen_gds_activ_bad.py GOOD.gds BAD.gds
"""

import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
SHIFT = 0.5


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    shift = db.Vector(round(SHIFT / layout.dbu), 0)
    index = layout.find_layer(*ACTIV_FILL)

    # a single placement of a cell that holds Activ fill, else the first Activ fill box of the top
    if index is not None:
        single = next((instance for instance in top.each_inst()
                       if instance.cell_inst.size() == 1 and not instance.cell.shapes(index).is_empty()), None)
        if single is not None:
            where = single.cell_inst.trans.disp
            single.transform(db.Trans(shift))
            layout.write(target)
            print(f"{target}: {single.cell.name} at {where} moved by {SHIFT} um in x")
            return
        shape = next(iter(top.shapes(index).each()), None)
        if shape is not None:
            where = shape.bbox()
            shape.transform(db.Trans(shift))
            layout.write(target)
            print(f"{target}: Activ fill shape {where} of {top.name} moved by {SHIFT} um in x")
            return

    side = round(5.0 / layout.dbu)
    centre = top.bbox().center()
    box = db.Box(centre.x, centre.y, centre.x + side, centre.y + side)
    top.shapes(layout.layer(*ACTIV_FILL)).insert(box)
    layout.write(target)
    print(f"{target}: no Activ fill in {source}, one Activ fill shape added at {box}")


if __name__ == "__main__":
    main()
