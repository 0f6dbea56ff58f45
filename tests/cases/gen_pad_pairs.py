#!/usr/bin/env python3
"""Writes a GDS of the kit's pads abutted in pairs, for finding which pairs break the kit's rules
where they abut: every supply pad against every supply, input and output pad and two I/O fillers,
in both orders, and the input and output pads against each other. Each pair stands 400 um from
the next, in the orientation of the south row, and pairs.txt gives each pair with the x of its
abutment.

python3 tests/cases/gen_pad_pairs.py OUT_DIR
then: klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
      -rd input=OUT_DIR/pairs.gds -rd topcell=pairs -rd report=OUT_DIR/main.lyrdb -rd threads=4
"""

import os
import sys

import klayout.db as db

IO_GDS = "ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
WIDTHS = {"sg13g2_Filler200": 1.0, "sg13g2_Filler1000": 5.0}
SUPPLY = ["sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_IOPadVdd", "sg13g2_IOPadVss"]
OTHERS = SUPPLY + ["sg13g2_IOPadIn", "sg13g2_IOPadOut16mA", "sg13g2_Filler200", "sg13g2_Filler1000"]
SIGNAL = ["sg13g2_IOPadIn", "sg13g2_IOPadOut16mA"]
PAD_WIDTH = 80.0
STEP = 400.0


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    source = db.Layout()
    source.read(os.path.join(os.environ["PDK_ROOT"], IO_GDS))
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell("pairs")
    cells = {}

    def cell(name):
        if name not in cells:
            copy = layout.create_cell(name)
            copy.copy_tree(source.cell(name))
            cells[name] = copy.cell_index()
        return cells[name]

    pairs = []
    for first in SUPPLY:
        for second in OTHERS:
            pairs += [(first, second), (second, first)]
    pairs += [(first, second) for first in SIGNAL for second in SIGNAL]
    pairs = list(dict.fromkeys(pairs))
    with open(os.path.join(out, "pairs.txt"), "w") as table:
        for number, (first, second) in enumerate(pairs):
            x = number * STEP
            joint = x + WIDTHS.get(first, PAD_WIDTH)
            top.insert(db.CellInstArray(cell(first), db.Trans(db.Point(round(x / layout.dbu), 0))))
            top.insert(db.CellInstArray(cell(second), db.Trans(db.Point(round(joint / layout.dbu), 0))))
            table.write(f"{first} {second} {joint:.3f}\n")
    layout.write(os.path.join(out, "pairs.gds"))
    print(f"{len(pairs)} pairs in {os.path.join(out, 'pairs.gds')}")


if __name__ == "__main__":
    main()
