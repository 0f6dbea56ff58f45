#!/usr/bin/env python3
"""Write the pin order table and document of bpm_chip from the pads of its final DEF, or compare them with the committed ones."""

import argparse
import csv
import io
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from def_layout import EDGES, LayoutError, box_of, edge_rows, read_def, read_lef_sizes, read_pads  # noqa: E402

GENERATOR = "flow/bpm_chip/pin_order.py"
COLUMNS = ["signal", "edge", "order", "x_um", "y_um", "io_group", "pad", "cell"]
DIRECTIONS = {"south": "west to east, position in x", "east": "south to north, position in y",
              "north": "west to east, position in x", "west": "south to north, position in y"}

HEAD = """\
Pin order
=========

The die is {die_width:,g} x {die_height:,g} um with a core of {core_width:,g} x {core_height:,g} um. Every pad
cell of the kit's I/O library is {pad_width:g} x {pad_length:g} um, with a bond pad outside it. The pad rows
stand {row_offset:g} um in from the die edge, so the pads reach {ring_depth:g} um into the die, and the core
lies {core_margin:g} um inside the pad ring. That strip holds the core supply ring and, on the south, the
ADC buses between the pads and the partitions.

The south row keeps the board's order of the previous part: the four ADC groups, electrode 0
at the west, then the result group. Each ADC group holds its seven signal pads at the {pad_width:g} um
pitch, centred under its partition, with an IOVSS pad abutting the last and an IOVDD pad 10 um
west of the first, and the partitions repeat every {partition_pitch:,g} um. The result group follows ADC group 3, so the south
row runs {overhang:,g} um past the east edge of the core, and the die is widened to the east for it.
SPI and ``rst_n`` are on the west edge next to the SPI block. ``core_clk`` is on the north edge
above the middle of the core, so the clock trunk runs along the north strip to the
partitions' clock pins. The test pins are on the east edge.

The tables give the centre of each pad cell along its edge, in micrometres from the die's
lower left corner, and the bond pad is centred on it along the edge. The same table, with
both coordinates of each centre, stands in ``views/bpm_chip_pins.csv``. The I/O group of a
pad is the IOVDD and IOVSS pair on its edge nearest to it, and the core supply pads are
listed as core.

Supply pads
-----------

The chip has {vdd_count} VDD and {vss_count} VSS pads. Along the north and south rows each supply pad has its
own straps to the core ring, and the west row is joined to the ring by the grid, so three pairs
stand on each of these edges, spread along it. The east row's inner edge stands {east_gap:,g} um
east of the core, where the die is widened for the south row, and it has one pair. On the south
edge the pairs stand in the gaps of {gap_min:g} to {gap_max:g} um between the ADC groups, so no ADC or
result pad moves. The implementation plan derives the count from the static IR drop in its
section on the supply pads.

The output pads switch 16 mA each. Every edge with pads has at least one IOVDD and IOVSS pair,
and the result group, with ten outputs, has its own pair beside the pairs of the ADC groups.
The I/O supply ring is continuous through the corners and fillers. The kit's IOVDD pad breaks its
Cont spacing where another pad abuts its east side, and some of its supply pads break its rules
where they abut another supply pad, so the core supply pads and the IOVDD pads stand 10 um off
their neighbours. The one exception is the result group's IOVDD pad, whose east side abuts an
output pad, which breaks no rule. I/O fillers close every gap of the rows.

"""

TAIL = """\
This document and the table are written by ``{generator}`` from the final layout
(``make pin-order LEVEL=bpm_chip``), and ``make pin-order-check`` compares both with the layout.
"""


def csv_text(pads):
    out = io.StringIO()
    out.write("# written by %s from the final layout of bpm_chip (make pin-order LEVEL=bpm_chip); "
              "pad centres in um from the die's lower left corner\n" % GENERATOR)
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(COLUMNS)
    for edge, _ in EDGES:
        for pad in edge_rows(pads)[edge]:
            writer.writerow([pad["signal"], edge, pad["order"], "%.2f" % pad["centre"][0], "%.2f" % pad["centre"][1],
                             pad["group"], pad["pad"], pad["cell"]])
    return out.getvalue()


def signal_text(signal):
    if signal in ("VDD", "VSS", "IOVDD", "IOVSS"):
        return signal
    return "``%s``" % signal


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - order", "     - pad", "     - cell", "     - signal", "     - I/O group", "     - position (um)"]
    for pad in rows:
        lines += [
            "   * - %d" % pad["order"],
            "     - ``%s``" % pad["pad"],
            "     - ``%s``" % pad["cell"],
            "     - %s" % signal_text(pad["signal"]),
            "     - %s" % pad["group"],
            "     - %.1f" % pad["along"],
        ]
    return "\n".join(lines) + "\n"


def layout_figures(layout, pads, sizes, core):
    die = layout["die"]
    rows = edge_rows(pads)
    south = rows["south"]
    pad_width, pad_length = sizes[south[0]["cell"]]
    row_offset = min(pad["centre"][1] for pad in south) - pad_length / 2 - die[1]
    partitions = sorted(box_of(component, sizes)[0] for component in layout["components"].values()
                        if component["master"] == "electrode")
    if len(partitions) < 2:
        raise LayoutError("fewer than two partitions")
    spans = {}
    for pad in south:
        if pad["group"].startswith("adc"):
            spans.setdefault(pad["group"], []).append(pad["along"])
    groups = sorted(spans)
    gaps = [min(spans[east]) - max(spans[west]) - pad_width for west, east in zip(groups, groups[1:])]
    if not gaps:
        raise LayoutError("fewer than two ADC groups on the south edge")
    return {
        "die_width": die[2] - die[0], "die_height": die[3] - die[1],
        "core_width": core[2] - core[0], "core_height": core[3] - core[1],
        "pad_width": pad_width, "pad_length": pad_length, "row_offset": row_offset,
        "ring_depth": row_offset + pad_length, "core_margin": core[0] - die[0] - row_offset - pad_length,
        "partition_pitch": partitions[1] - partitions[0],
        "overhang": south[-1]["along"] + pad_width / 2 - core[2],
        "vdd_count": sum(pad["signal"] == "VDD" for pad in pads), "vss_count": sum(pad["signal"] == "VSS" for pad in pads),
        "east_gap": min(pad["centre"][0] for pad in rows["east"]) - pad_length / 2 - core[2],
        "gap_min": min(gaps), "gap_max": max(gaps),
    }


def rst_text(layout, pads, sizes, core):
    text = HEAD.format(**layout_figures(layout, pads, sizes, core))
    for edge, _ in EDGES:
        rows = edge_rows(pads)[edge]
        text += "%s edge\n%s\n\n" % (edge.capitalize(), "-" * (len(edge) + 5))
        text += "%d pads, %s.\n\n" % (len(rows), DIRECTIONS[edge])
        text += table(rows) + "\n"
    return text + TAIL.format(generator=GENERATOR)


def compare_table(built, committed_path):
    with open(committed_path) as handle:
        committed = handle.read()
    built_lines = built.splitlines()
    committed_lines = committed.splitlines()
    failed = 0
    for kind, lines_built, lines_committed in (("comment", built_lines[:1], committed_lines[:1]),
                                               ("header", built_lines[1:2], committed_lines[1:2])):
        if lines_built != lines_committed:
            print("FAIL pin order %s: built %s, committed %s" % (kind, lines_built, lines_committed))
            failed += 1
    built_rows = {row["pad"]: row for row in csv.DictReader(built_lines[1:])}
    committed_rows = {row.get("pad"): row for row in csv.DictReader(committed_lines[1:])}
    differing = 0
    for pad in sorted(set(built_rows) | set(committed_rows)):
        left, right = built_rows.get(pad), committed_rows.get(pad)
        if left != right:
            differing += 1
            print("FAIL pin order row %s: built %s, committed %s" % (
                pad, ",".join(left.values()) if left else "none", ",".join(str(v) for v in right.values()) if right else "none"))
    if built_lines[2:] != committed_lines[2:] and not differing:
        print("FAIL pin order rows: the same rows in another order")
        failed += 1
    print("%s pin order table: %d of %d rows differ from %s" % ("FAIL" if differing or failed else "PASS",
                                                                 differing, len(built_rows), committed_path))
    return differing + failed


def compare_document(built, committed_path):
    with open(committed_path) as handle:
        committed = handle.read().splitlines()
    built = built.splitlines()
    differing = [index for index in range(max(len(built), len(committed)))
                 if index >= len(built) or index >= len(committed) or built[index] != committed[index]]
    for index in differing[:10]:
        print("FAIL pin order document line %d: built %r, committed %r" % (
            index + 1, built[index] if index < len(built) else None, committed[index] if index < len(committed) else None))
    print("%s pin order document: %d lines differ from %s" % ("FAIL" if differing else "PASS", len(differing), committed_path))
    return len(differing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of bpm_chip")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the pads and partitions")
    parser.add_argument("--core", required=True, help="core area, four numbers in um")
    parser.add_argument("--csv", help="table to write")
    parser.add_argument("--rst", help="document to write")
    parser.add_argument("--compare-csv", help="committed table that the written one must equal")
    parser.add_argument("--compare-rst", help="committed document that the written one must equal")
    arguments = parser.parse_args()

    try:
        core = [float(value) for value in arguments.core.split()]
        if len(core) != 4:
            raise ValueError(arguments.core)
        sizes, _ = read_lef_sizes(arguments.lef)
        layout = read_def(arguments.def_file)
        pads = read_pads(layout, sizes)
        table_text = csv_text(pads)
        document = rst_text(layout, pads, sizes, core)
    except (LayoutError, OSError, ValueError) as error:
        print("FAIL pin order of %s: %s" % (arguments.def_file, error))
        return 1

    for path, text in ((arguments.csv, table_text), (arguments.rst, document)):
        if path:
            with open(path, "w") as handle:
                handle.write(text)
    failed = 0
    try:
        if arguments.compare_csv:
            failed += compare_table(table_text, arguments.compare_csv)
        if arguments.compare_rst:
            failed += compare_document(document, arguments.compare_rst)
    except OSError as error:
        print("FAIL pin order: %s" % error)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
