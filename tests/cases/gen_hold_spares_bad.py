#!/usr/bin/env python3
"""Writes the hold buffer check's spare cases. hold_spares_bad.def has one hold buffer that is just
over 2% of the standard cells without the spare group, and under 2% if the group were counted.
hold_spares_used.def and its patch table hold_spares_used.csv have one hold buffer of 1.39% and a
spare delay cell wired into a logic path by the patch, which takes the share to 2.74% once it is
counted."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
SITE = 480
ROW = 3780
SITES_PER_ROW = 200
ROWS = 8
GENERATOR = "# written by tests/cases/gen_hold_spares_bad.py"
CASES = {
    "hold_spares_bad": {
        "logic": 105, "hold_row": 4, "spare_row": 6,
        "spares": [("spare_00_flop", "sg13g2_sdfrbpq_1", 35), ("spare_00_nand0", "sg13g2_nand2_1", 4),
                   ("spare_00_tie_low0", "sg13g2_tielo", 4)],
        "nets": [],
    },
    "hold_spares_used": {
        "logic": 160, "hold_row": 5, "spare_row": 6,
        "spares": [("spare_00_delay", "sg13g2_dlygate4sd3_1", 9), ("spare_00_nand0", "sg13g2_nand2_1", 4),
                   ("spare_00_tie_low0", "sg13g2_tielo", 4)],
        "nets": ["- spare_00_low0 ( spare_00_tie_low0 L_LO ) ( spare_00_nand0 A ) ( spare_00_nand0 B ) ;",
                 "- eco_slow_in ( logic0 Y ) ( spare_00_delay A ) ;",
                 "- eco_slow_out ( spare_00_delay X ) ( logic1 A ) ;"],
        "table": ["row,kind,instance,cell,pin,net,was,function",
                  "1,spare,spare_00_delay,sg13g2_dlygate4sd3_1,A,eco_slow_in,spare_00_low0,eco_slow_out = eco_slow_in delayed for hold",
                  "2,spare,spare_00_delay,sg13g2_dlygate4sd3_1,X,eco_slow_out,-,"],
    },
}


def write_case(name, case):
    components = []
    for index in range(case["logic"]):
        row, column = divmod(index, 40)
        components.append((f"logic{index}", "sg13g2_nand2_1", column * 5 * SITE, row * ROW, row))
    hold_row = case["hold_row"]
    components.append(("hold0", "sg13g2_dlygate4sd3_1", 0, hold_row * ROW, hold_row))
    x = 0
    for spare, master, sites in case["spares"]:
        components.append((spare, master, x, case["spare_row"] * ROW, case["spare_row"]))
        x += sites * SITE

    lines = [GENERATOR,
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {SITES_PER_ROW * SITE} {ROWS * ROW} ) ;"]
    for row in range(ROWS):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} CoreSite 0 {row * ROW} {orient} DO {SITES_PER_ROW} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for component, master, x, y, row in components:
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"- {component} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    if case["nets"]:
        lines += [f"NETS {len(case['nets'])} ;"] + case["nets"] + ["END NETS"]
    lines.append("END DESIGN")
    with open(os.path.join(HERE, f"{name}.def"), "w", encoding="utf-8") as file:
        file.write("\n".join(lines) + "\n")
    if "table" in case:
        with open(os.path.join(HERE, f"{name}.csv"), "w", encoding="utf-8") as file:
            file.write("\n".join([GENERATOR] + case["table"]) + "\n")


def main():
    for name, case in CASES.items():
        write_case(name, case)


if __name__ == "__main__":
    main()
