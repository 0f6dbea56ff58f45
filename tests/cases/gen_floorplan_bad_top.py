#!/usr/bin/env python3
"""Writes floorplan_bad_top.def, the pads, partitions and SRAMs of a placed bpm_chip with faults, and the lines the floorplan check must print for them."""

import argparse
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))

# each fault with a line the check must print for it
FAULTS = [
    ("the die 30 um lower, as in the first plan", r"^FAIL die: 5280.00 x 2480.00 um"),
    ("pads pad_adc1_d3 and pad_adc1_dco swapped", r"^FAIL south row place 15: adc1_dco, the board's order has adc1_d\[3\]"),
    ("pad_res_d0 10 um east", r"^FAIL group result: 12 pads, steps 70/80/90 um"),
    ("pad_spi_sck on the north edge", r"^FAIL edge spi_sck: pad pad_spi_sck is on the north edge"),
    ("pad_turn_mark on the east edge", r"^FAIL edge turn_mark: pad pad_turn_mark is on the east edge"),
    ("pad_test_mode left out", r"^FAIL edge test_mode: no pad"),
    ("pad_core_clk 160 um east", r"^FAIL place core_clk: centre x 2520.00 um"),
    ("pad_vss_east left out", r"^FAIL supply pads east: 1 VDD and 0 VSS"),
    ("u_electrode0 one site west, out of the core", r"^FAIL partition row u_electrode0: west edge 379.68 um"),
    ("u_electrode1 one row south, out of the core", r"^FAIL core u_electrode1: .* inside the core"),
    ("u_electrode2 20 um east", r"^FAIL channel u_electrode1 to u_electrode2: 49.76 um"),
    ("u_electrode3 in MX", r"^FAIL orientation u_electrode3: MX"),
    ("the gate table SRAM 300 um south, out of the north strip", r"^FAIL region u_core.u_slot_timer.u_gate_table.u_memory.u_macro (gate table): .* within the north strip"),
    ("the intensity sums SRAM in R180", r"^FAIL orientation u_core.u_averager.u_intensity_sums.u_macro (intensity sums): R180"),
    ("a second position sums SRAM", r"^FAIL macros: 8 block instances"),
]


def placement(statement):
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)


def place(statement, x, y, orient):
    return re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", lambda m: "+ %s ( %d %d ) %s" % (m.group(1), x, y, orient), statement)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def", help="placed DEF of bpm_chip")
    arguments = parser.parse_args()

    with open(arguments.placed_def) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    header = text[:re.search(r"^DIEAREA.*\n", text, re.M).end()]

    components = {}
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in body.split(";"):
        words = statement.split()
        if len(words) > 2 and (words[2].startswith(("sg13g2_IOPad", "sg13g2_Corner", "bondpad_", "RM_IHPSG13_")) or words[2] == "electrode"):
            components[words[1]] = " ".join(words)

    def move(name, dx=0.0, dy=0.0, orient=None, to=None):
        kind, x, y, old = placement(components[name])
        if to:
            x, y = (round(value * units) for value in to)
        components[name] = place(components[name], x + round(dx * units), y + round(dy * units), orient or old)

    first, second = placement(components["pad_adc1_d3"]), placement(components["pad_adc1_dco"])
    components["pad_adc1_d3"] = place(components["pad_adc1_d3"], second[1], second[2], second[3])
    components["pad_adc1_dco"] = place(components["pad_adc1_dco"], first[1], first[2], first[3])
    move("pad_res_d0", dx=10)
    move("pad_spi_sck", to=(3000, 2190), orient="FS")
    move("pad_turn_mark", to=(4960, 2200), orient="W")
    move("pad_core_clk", dx=160)
    del components["pad_test_mode"], components["pad_vss_east"]
    move("u_electrode0", dx=-0.48)
    move("u_electrode1", dy=-3.78)
    move("u_electrode2", dx=20)
    move("u_electrode3", orient="FS")
    move("u_core.u_slot_timer.u_gate_table.u_memory.u_macro", dy=-300)
    move("u_core.u_averager.u_intensity_sums.u_macro", orient="S")
    spare = components["u_core.u_averager.u_position_sums.u_macro"].replace("u_position_sums", "u_spare_sums")
    components["u_core.u_averager.u_spare_sums.u_macro"] = spare
    move("u_core.u_averager.u_spare_sums.u_macro", dx=-800)
    header = header.replace("DIEAREA ( 0 0 ) ( 5280000 2510000 )", "DIEAREA ( 0 0 ) ( 5280000 2480000 )")

    pins = re.search(r"^PINS \d+ ;\n.*?^END PINS\n", text, re.S | re.M).group(0)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    connections = []
    for statement in special.split(";"):
        if statement.strip():
            head = re.split(r"\s\+\s", statement.strip(), 1)[0]
            connections.append(" ".join(head.split()))

    with open(os.path.join(HERE, "floorplan_bad_top.def"), "w") as out:
        out.write("# written by tests/cases/gen_floorplan_bad_top.py from the placed layout of bpm_chip, with these faults:\n")
        for fault, _ in FAULTS:
            out.write("#   %s\n" % fault)
        out.write(header)
        out.write("COMPONENTS %d ;\n" % len(components))
        for name in sorted(components):
            out.write("    %s ;\n" % components[name])
        out.write("END COMPONENTS\n")
        out.write(pins)
        out.write("SPECIALNETS %d ;\n" % len(connections))
        for statement in connections:
            out.write("    %s ;\n" % statement)
        out.write("END SPECIALNETS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")
    with open(os.path.join(HERE, "floorplan_bad_top.expected"), "w") as out:
        out.write("".join(line + "\n" for _, line in FAULTS))


if __name__ == "__main__":
    main()
