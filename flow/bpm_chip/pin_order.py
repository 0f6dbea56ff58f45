#!/usr/bin/env python3
"""Write the pin order document from the pads of a placed DEF of bpm_chip."""

import argparse
import re
import sys

SUPPLY_NAMES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

BUS_PAD = re.compile(r"^(adc\d_d|res_d|scan_in|scan_out)(\d)$")

EDGE_ORDER = [
    ("south", "x", "west to east"),
    ("east", "y", "south to north"),
    ("north", "x", "west to east"),
    ("west", "y", "south to north"),
]

HEAD = """\
Pin order
=========

The die is 5,280 x 2,480 um with a core of 3,960 x 1,720 um. Every pad is an 80 x 180 um
cell of the kit's I/O library, with a 70 um bond pad outside it, and the pad rows stand
140 um in from the die edge, so the pads reach 320 um into the die. The core lies 60 um
inside the pad ring, which leaves room for the core supply ring and the ADC buses
between the pads and the partitions.

The south row keeps the board's order of the previous part: the four ADC groups,
electrode 0 at the west, then the result group. Each ADC group holds its seven
signal pads between an IOVDD and an IOVSS pad at the 80 um pitch and is centred under
its partition, which repeats every 929.76 um. The result group follows ADC group 3, so
the south row runs 600 um past the east edge of the core and the die is widened to
the east for it. SPI and ``rst_n`` are on the west edge next to the SPI block, and
``core_clk`` is on the north edge above the middle of the core, so the clock trunk runs
along the north strip to the partitions' clock pins. The test pins are on the east edge.

Positions are the centres of the pads along their edge, in micrometres from the die's
lower left corner. The bond pad of each pad has the same centre.

Supply pads
-----------

The chip has ten VDD and ten VSS pads. The four partitions draw 4 x 64.2 mW from VDD at
1.2 V in their own runs, and the supply is sized for 0.4 W. Along the north and south
rows each supply pad has its own straps to the core ring, and the west row is joined to
the ring by the grid, so three pairs stand on each of these edges, spread along it. The
east row stands 570 um from the core ring, where the die is widened for the south row,
and has one pair. On the south edge the pairs stand in the 210 um gaps between the ADC
groups, so no ADC or result pad moves. The implementation plan derives the count from
the static IR drop in its section on the supply pads.

The output pads switch 16 mA each. Every edge with pads has at least one IOVDD and
IOVSS pair, and the result group, with ten outputs, has its own pair beside the pairs
of the ADC groups. The I/O supply ring is continuous through the corners and fillers.
Core supply pads stand 10 um off their neighbours, and I/O fillers close every gap of
the rows.

"""

TAIL = """\
This document is written by ``flow/bpm_chip/pin_order.py`` from the placed design.
"""


def read_pads(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = int(die.group(3)) / units
    height = int(die.group(4)) / units
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pads = []
    pattern = re.compile(r"- (\S+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in pattern.finditer(components):
        name, master, x, y, orientation = match.groups()
        pads.append((name, master, int(x) / units, int(y) / units))
    return width, height, pads


def edge_of(x, y, width, height):
    if y < 200:
        return "south"
    if y > height - 400:
        return "north"
    if x < 200:
        return "west"
    return "east"


def signal_of(name, master):
    if master in SUPPLY_NAMES:
        return SUPPLY_NAMES[master]
    port = name[len("pad_"):]
    bus = BUS_PAD.match(port)
    if bus:
        return "``%s[%s]``" % bus.groups()
    return "``%s``" % port


def table(rows):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - order",
        "     - pad",
        "     - cell",
        "     - signal",
        "     - position (um)",
    ]
    for order, (name, master, signal, position) in enumerate(rows, start=1):
        lines += [
            "   * - %d" % order,
            "     - ``%s``" % name,
            "     - ``%s``" % master,
            "     - %s" % signal,
            "     - %.1f" % position,
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    width, height, pads = read_pads(arguments.def_file)
    if not pads:
        sys.exit("no pads in %s" % arguments.def_file)
    edges = {edge: [] for edge, _, _ in EDGE_ORDER}
    for name, master, x, y in pads:
        edge = edge_of(x, y, width, height)
        position = x + 40.0 if edge in ("south", "north") else y + 40.0
        edges[edge].append((name, master, signal_of(name, master), position))

    text = HEAD
    for edge, axis, direction in EDGE_ORDER:
        rows = sorted(edges[edge], key=lambda row: row[3])
        text += "%s edge\n%s\n\n" % (edge.capitalize(), "-" * (len(edge) + 5))
        text += "%d pads, %s, position in %s.\n\n" % (len(rows), direction, axis)
        text += table(rows) + "\n"
    text += TAIL
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
