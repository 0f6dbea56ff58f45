#!/usr/bin/env python3
"""Writes hold_spares_bad.def: one hold buffer that is just over 2% of the standard cells
without the spare group, and under 2% if the group were counted."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
SITE = 480
ROW = 3780
SITES_PER_ROW = 200
LOGIC = 105
SPARES = [("spare_00_flop", "sg13g2_sdfrbpq_1", 35), ("spare_00_nand0", "sg13g2_nand2_1", 4),
          ("spare_00_tie_low0", "sg13g2_tielo", 4)]


def main():
    rows = 8
    components = []
    for index in range(LOGIC):
        row, column = divmod(index, 40)
        components.append((f"logic{index}", "sg13g2_nand2_1", column * 5 * SITE, row * ROW, row))
    components.append(("hold0", "sg13g2_dlygate4sd3_1", 0, 4 * ROW, 4))
    x = 0
    for name, master, sites in SPARES:
        components.append((name, master, x, 6 * ROW, 6))
        x += sites * SITE

    lines = ["# written by tests/cases/gen_hold_spares_bad.py",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN hold_spares_bad ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {SITES_PER_ROW * SITE} {rows * ROW} ) ;"]
    for row in range(rows):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} CoreSite 0 {row * ROW} {orient} DO {SITES_PER_ROW} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, row in components:
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"- {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(os.path.join(HERE, "hold_spares_bad.def"), "w", encoding="utf-8") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
