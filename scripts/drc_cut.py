#!/usr/bin/env python3
"""The kit's main and maximal DRC decks, and an own deck for TM2.bR, on the part of a top GDS outside its core.

python3 scripts/drc_cut.py GDS --def FINAL.def --top CELL --out DIR [--threads 4] [--margin 20] [--band 5]

The three decks run side by side, each on --threads threads.

Sign-off's drc check takes the kit's I/O cells as black boxes and leaves the maximal deck out
on a large die, so nothing of it looks at the contacts where two pads abut, nor at the slit and
wide-line rules of the pad straps and core ring. This check cuts from the GDS every shape of the
die outside the core box shrunk by MARGIN um (the pad ring, the bond pads, the core ring and the
straps and buses that cross the strip) and runs both decks of the kit, unchanged, on the cut, and
the project's deck scripts/tm2_wide_space.drc, which checks TM2.bR as the kit's rule table states
it, where the kit's deck reports nothing beside two wide lines.
The cut lines lie MARGIN um inside the core. A marker within BAND um of a cut line comes from the
cut itself (a wire or via cut through) and is printed as such and not counted; every other
marker fails the check, whatever its rule, but for one kind that sign-off's drc check also
notes without counting: the bond pad's metal exit rule (Pad.fR) broken by the kit's bond pad
against its own I/O cell, inside the I/O cell and within 7 um of the bond pad, and a marker
inside one of the kit's SRAM macros, which sign-off takes as black boxes and of which the cut
holds the south edge of each partition's lowest memory. Both are printed and not counted.

Reports: DIR/cut.gds, DIR/main.lyrdb, DIR/maximal.lyrdb, DIR/own.lyrdb, their logs, and DIR/summary.txt, whose
last line is "drc-cut: PASS ..." or "drc-cut: FAIL ...". A deck that fails to run, a missing
report or a report that can't be read fails the check.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

IO_CELL = "sg13g2_IOPad"
BOND_PAD = "bondpad"
# The kit's bond pad against its own I/O cell breaks the bond pad's metal exit rule (Pad.fR), as
# sign-off's drc check notes without counting it. Such a marker, inside an I/O cell and within
# the rule's 7 um of a bond pad, is printed and not counted.
PAD_EXIT_RULE = "Pad.fR"
PAD_EXIT_UM = 7.0
# The kit's SRAM macros, which sign-off's drc check takes as black boxes, reach into the cut where
# a partition's memory stands at its south edge. A marker inside one is printed and not counted.
SRAM = re.compile(r"^RM_IHPSG13_[12]P_\d+x\d+_")

DECKS = {
    "main": "ihp-sg13g2.drc",
    "maximal": os.path.join("rule_decks", "sg13g2_maximal.drc"),
}
# the project's deck for TM2.bR as the kit's rule table states it (see the deck's head)
OWN_DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tm2_wide_space.drc")


def fail(message):
    print(f"drc-cut: FAIL {message}")
    sys.exit(1)


def read_boxes(path):
    """Die and core boxes of a DEF, in um."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    rows = re.findall(r"^ROW \S+ CoreSite (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        fail(f"{path} has no rows of the core site")
    left = min(int(row[0]) for row in rows) / scale
    bottom = min(int(row[1]) for row in rows) / scale
    right = max(int(row[0]) + int(row[3]) * int(row[5]) for row in rows) / scale
    heights = {int(row[6]) for row in rows if int(row[6]) > 0}
    height = (max(heights) if heights else 0) / scale
    top = max(int(row[1]) for row in rows) / scale + height
    return die_box, [left, bottom, right, top]


def windows(die, core, margin):
    """Four boxes that cover the die outside the core shrunk by margin, and the cut lines."""
    x0, y0, x1, y1 = die
    c0, d0, c1, d1 = core[0] + margin, core[1] + margin, core[2] - margin, core[3] - margin
    if not (x0 < c0 < c1 < x1 and y0 < d0 < d1 < y1):
        fail(f"the core {core} shrunk by {margin} um does not lie inside the die {die}")
    boxes = [(x0, y0, x1, d0), (x0, d1, x1, y1), (x0, d0, c0, d1), (c1, d0, x1, d1)]
    return boxes, (c0, d0, c1, d1)


def cut(gds, top_name, boxes, path):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    pads, bonds = [], []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(IO_CELL):
            pads.append(instance.dbbox())
        elif name.startswith(BOND_PAD):
            bonds.append(instance.dbbox())
    if not pads or not bonds:
        fail(f"{gds} has {len(pads)} I/O pad cells and {len(bonds)} bond pads in {top_name}")
    srams = []
    walk = top.begin_instances_rec()
    walk.targets = [cell.cell_index() for cell in layout.each_cell() if SRAM.match(cell.name)]
    while not walk.at_end():
        srams.append(walk.inst_cell().dbbox().transformed(walk.dtrans() * walk.inst_dtrans()))
        walk.next()
    if not srams:
        fail(f"{gds} has no SRAM macro in {top_name}")
    parts = [layout.clip(top.cell_index(), db.DBox(*box)) for box in boxes]
    cut_top = layout.create_cell("drc_cut")
    for index in parts:
        cut_top.insert(db.CellInstArray(index, db.Trans()))
    options = db.SaveLayoutOptions()
    options.select_cell(cut_top.cell_index())
    layout.write(path, options)
    return pads, bonds, srams


def run_decks(decks, gds, out, threads):
    """All decks at once, each with its own threads; the report and run time of each."""
    running = {}
    for name, deck in decks.items():
        report = os.path.join(out, f"{name}.lyrdb")
        log = os.path.join(out, f"{name}.log")
        for stale in (report, log):
            if os.path.exists(stale):
                os.remove(stale)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "topcell=drc_cut",
                   "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep",
                   "-rd", f"log={os.path.join(out, name + '_deck.log')}"]
        handle = open(log, "w")
        handle.write(" ".join(command) + "\n")
        handle.flush()
        running[name] = (subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle, report, log,
                         time.time())
    results = {}
    for name, (process, handle, report, log, began) in running.items():
        status = process.wait()
        handle.close()
        results[name] = (report, time.time() - began, status, log)
    for name, (report, seconds, status, log) in results.items():
        if status != 0:
            fail(f"the {name} deck exited {status}; see {log}")
        if not os.path.isfile(report) or os.path.getsize(report) == 0:
            fail(f"the {name} deck wrote no report {report}")
    return {name: (report, seconds) for name, (report, seconds, _, _) in results.items()}


def to_top(database, cell_id, seen=()):
    """Transformations from a report cell into the top cell, through its references."""
    cell = database.cell_by_id(cell_id)
    if cell is None:
        fail(f"a marker names report cell {cell_id}, which the report lacks")
    references = list(cell.each_reference())
    if not references:
        if cell.name() != database.top_cell_name:
            fail(f"report cell {cell.name()} has no reference into the top cell {database.top_cell_name}")
        return [db.DCplxTrans()]
    if cell_id in seen:
        fail(f"report cell {cell.name()} refers to itself")
    result = []
    for reference in references:
        for parent in to_top(database, reference.parent_cell_id, seen + (cell_id,)):
            result.append(parent * reference.trans)
    return result


def markers(report):
    """(rule, box in um in the top cell) of each marker, once for each reference of its cell."""
    database = rdb.ReportDatabase()
    try:
        database.load(report)
    except Exception as error:  # noqa: BLE001 - any failure to read is a failed check
        fail(f"{report} can't be read: {error}")
    found = []
    transforms = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_box():
                box += value.box()
            else:
                fail(f"{report}: a marker of {rule} has no shape that can be read: {value}")
        if box.empty():
            fail(f"{report}: a marker of {rule} has no shape")
        if item.cell_id() not in transforms:
            transforms[item.cell_id()] = to_top(database, item.cell_id())
        for trans in transforms[item.cell_id()]:
            found.append((rule, trans * box))
    return found


def on_cut_line(box, inner, band):
    """True where a marker box lies within band um of a cut line (the inner box's edges)."""
    c0, d0, c1, d1 = inner
    grown = db.DBox(c0 - band, d0 - band, c1 + band, d1 + band)
    shrunk = db.DBox(c0 + band, d0 + band, c1 - band, d1 - band)
    return box.overlaps(grown) and not box.inside(shrunk)


def kit_pad_exit(box, pads, bonds):
    """True where a marker lies inside an I/O cell and within the exit length of a bond pad."""
    inside = any(box.inside(pad) for pad in pads)
    near = any(box.inside(bond.enlarged(PAD_EXIT_UM, PAD_EXIT_UM)) for bond in bonds)
    return inside and near


def judge(found, inner, band, pads, bonds, srams):
    """Lines of the summary and the number of markers counted, from each deck's markers."""
    counted = collections.Counter()
    cut_line = collections.Counter()
    pad_exit = collections.Counter()
    in_sram = collections.Counter()
    places = collections.defaultdict(dict)
    for name, markers_of_deck in found.items():
        for rule, box in markers_of_deck:
            if on_cut_line(box, inner, band):
                cut_line[(name, rule)] += 1
                continue
            if rule.startswith(PAD_EXIT_RULE) and kit_pad_exit(box, pads, bonds):
                pad_exit[(name, rule)] += 1
                continue
            if any(box.inside(sram) for sram in srams):
                in_sram[(name, rule)] += 1
                continue
            counted[(name, rule)] += 1
            centre = box.center()
            # markers within 20 um of one another count as one place
            places[(name, rule)].setdefault((round(centre.x / 20.0), round(centre.y / 20.0)),
                                            f"({centre.x:.3f}, {centre.y:.3f})")
    lines = []
    for (name, rule), count in sorted(cut_line.items()):
        lines.append(f"on a cut line, not counted: {name} {rule}: {count}")
    for (name, rule), count in sorted(pad_exit.items()):
        lines.append(f"the kit's bond pad against its I/O cell, not counted: {name} {rule}: {count}")
    for (name, rule), count in sorted(in_sram.items()):
        lines.append(f"inside the kit's SRAM macro, not counted: {name} {rule}: {count}")
    for (name, rule), count in sorted(counted.items()):
        spots = list(places[(name, rule)].values())
        more = f" and {len(spots) - 8} more" if len(spots) > 8 else ""
        lines.append(f"marker: {name} rule/{rule}: {count} at {len(spots)} places: {', '.join(spots[:8])}{more}")
    total = sum(counted.values())
    if total:
        lines.append(f"drc-cut: FAIL {total} markers of {len(counted)} rules outside the core")
    else:
        lines.append("drc-cut: PASS no marker of the three decks outside the core")
    return lines, total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--band", type=float, default=5.0)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    decks = {name: os.path.join(kit, deck) for name, deck in DECKS.items()}
    decks["own"] = OWN_DECK
    for name, deck in decks.items():
        if not os.path.isfile(deck):
            fail(f"no {name} deck {deck}; set PDK_ROOT")
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    # KLayout takes a relative report path from the input's folder
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    die, core = read_boxes(args.def_file)
    boxes, inner = windows(die, core, args.margin)
    gds = os.path.join(args.out, "cut.gds")
    pads, bonds, srams = cut(args.gds, args.top, boxes, gds)

    lines = [f"die {die}, core {core}, cut outside the core shrunk by {args.margin:g} um, "
             f"markers within {args.band:g} um of a cut line not counted"]
    found = {}
    for name, (report, seconds) in run_decks(decks, gds, args.out, args.threads).items():
        found[name] = markers(report)
        lines.append(f"{name} deck: {len(found[name])} markers, {seconds:.0f} s, {report}")
    judged, total = judge(found, inner, args.band, pads, bonds, srams)
    lines += judged
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
