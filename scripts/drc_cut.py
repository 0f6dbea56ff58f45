#!/usr/bin/env python3
"""The kit's main and maximal DRC decks, and an own deck for TM2.bR, on the part of a top GDS
outside its core.

python3 scripts/drc_cut.py GDS --def FINAL.def --top CELL --out DIR [--threads 4] [--jobs 8]
                           [--margin 20] [--band 5]

Sign-off's drc check takes the kit's I/O cells as black boxes and leaves the maximal deck out
on a large die, so nothing of it looks at the contacts where two pads abut, nor at the slit and
wide-line rules of the pad straps and core ring. This check cuts from the GDS every shape of the
die outside the core box shrunk by MARGIN um (the pad ring, the bond pads, the seal ring, the
core ring and the straps and buses that cross the strip) and runs both decks of the kit,
unchanged, and the project's deck scripts/tm2_wide_space.drc, which checks TM2.bR as the kit's
rule table states it, where the kit's deck reports nothing beside two wide lines. The main deck
and the TM2.bR deck run on the whole cut. The maximal deck runs on one thread and takes over an
hour on the whole cut, so it runs on tiles of it, each with a margin around it, and a marker
counts in the tile that holds its centre. At most JOBS runs go at once, the main deck on THREADS
threads and every other on one.

The cut lines lie MARGIN um inside the core. A marker within BAND um of a cut line comes from the
cut itself (a wire or via cut through) and is printed as such and not counted. Every other
marker fails the check, whatever its rule, but for two kinds, which are printed and not counted:
a marker of the kit's recommended pad rules where the kit's bond pad meets its own I/O cell
(Pad.fR, which sign-off's drc check also notes without counting, and Pad.d1R, on the I/O cell
within the rule's distance of the bond pad, and Pad.kR inside the bond pad), and a marker
inside one of the kit's SRAM macros, which sign-off takes as black boxes and of which the cut
holds the south edge of each partition's lowest memory.

The decks run in deep mode: a deck reports a marker once, in the cell in which it arises, for
every instance of that cell, and its report lists one sample instance of each cell. The check
places each marker at every instance of its cell in the GDS that the deck read (the cut, or the
tile with its margin) and judges each placement on its own. A deck that makes variants of a cell
(where a rule's result depends on an instance's orientation or magnification) reports each
variant's markers in the cell too; they are placed at every instance of the cell as well, which
can count a marker at an instance where the deck found none, never the reverse. A report cell
that the GDS lacks, or whose sample instance is not one of the instances found, fails the check.

Reports in DIR: cut.gds and tile*.gds, main.lyrdb, own.lyrdb and maximal_tile*.lyrdb with their
logs, and summary.txt, whose last line is "drc-cut: PASS ..." or "drc-cut: FAIL ...". A deck
that fails to run, a missing report or a report that can't be read fails the check.
"""

import argparse
import collections
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

IO_CELL = "sg13g2_IOPad"
BOND_PAD = "bondpad"
# The kit's bond pad against its own I/O cell, as the platform places them, breaks three of the
# kit's recommended pad rules at every pad: the bond pad's metal exit (Pad.fR, which sign-off's
# drc check notes without counting), Activ within 11.2 um of the opening (Pad.d1R), both on the
# I/O cell, and TopVia2 under the opening (Pad.kR), inside the bond pad. Such a marker, on an
# I/O cell within the rule's distance of a bond pad, or inside a bond pad, is printed and not
# counted.
KIT_PAD_RULES = {"Pad.fR": 7.0, "Pad.d1R": 11.2}
KIT_BOND_PAD_RULES = ("Pad.kR",)
# The kit's SRAM macros, which sign-off's drc check takes as black boxes, reach into the cut where
# a partition's memory stands at its south edge. A marker inside one is printed and not counted.
SRAM = re.compile(r"^RM_IHPSG13_[12]P_\d+x\d+_")

DECKS = {
    "main": "ihp-sg13g2.drc",
    "maximal": os.path.join("rule_decks", "sg13g2_maximal.drc"),
}
# The maximal deck runs on one thread, and on the whole cut takes over an hour, so it runs on
# tiles of the cut side by side.
TILE_UM = 700.0
TILE_MARGIN = 50.0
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


def tiles(boxes):
    """Each strip split along its length into pieces of at most TILE_UM."""
    result = []
    for x0, y0, x1, y1 in boxes:
        width, height = x1 - x0, y1 - y0
        count = max(1, math.ceil(max(width, height) / TILE_UM))
        for index in range(count):
            if width >= height:
                result.append((x0 + width * index / count, y0, x0 + width * (index + 1) / count, y1))
            else:
                result.append((x0, y0 + height * index / count, x1, y0 + height * (index + 1) / count))
    return result


def cut(gds, top_name, boxes, path, tile_boxes=(), tile_path=None):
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
    # each tile with a margin around it, in a file of its own
    die = top.dbbox()
    for number, box in enumerate(tile_boxes):
        tile = layout.clip(top.cell_index(), db.DBox(*box).enlarged(TILE_MARGIN, TILE_MARGIN) & die)
        holder = layout.create_cell(f"drc_cut_tile{number}")
        holder.insert(db.CellInstArray(tile, db.Trans()))
        options = db.SaveLayoutOptions()
        options.select_cell(holder.cell_index())
        layout.write(tile_path(number), options)
    return pads, bonds, srams


def run_decks(runs, out, jobs):
    """Each run (name, deck, GDS, top cell, threads) as a process of its own, at most jobs at once; the
    report and run time of each."""
    waiting = list(runs)
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            name, deck, gds, top, threads = waiting.pop(0)
            report = os.path.join(out, f"{name}.lyrdb")
            log = os.path.join(out, f"{name}.log")
            for stale in (report, log):
                if os.path.exists(stale):
                    os.remove(stale)
            command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                       "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep",
                       "-rd", f"log={os.path.join(out, name + '_deck.log')}"]
            handle = open(log, "w")
            handle.write(" ".join(command) + "\n")
            handle.flush()
            running[name] = (subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle, report,
                             log, time.time())
        time.sleep(2)
        for name, (process, handle, report, log, began) in list(running.items()):
            status = process.poll()
            if status is None:
                continue
            handle.close()
            del running[name]
            if status != 0:
                for other, entry in running.items():
                    entry[0].kill()
                fail(f"the {name} deck exited {status}; see {log}")
            if not os.path.isfile(report) or os.path.getsize(report) == 0:
                fail(f"the {name} deck wrote no report {report}")
            results[name] = (report, time.time() - began)
    return results


def trans_key(trans):
    """A transformation in um, rounded to 0.1 nm, as a key."""
    return (round(trans.disp.x * 1e4), round(trans.disp.y * 1e4), round(trans.angle * 1e3), trans.is_mirror(),
            round(trans.mag * 1e6))


def sample_to_top(database, cell_id, seen=()):
    """Transformations from a report cell into the top cell through the references the report
    lists, which are one sample instance of each cell."""
    cell = database.cell_by_id(cell_id)
    if cell is None:
        fail(f"a marker names report cell {cell_id}, which the report lacks")
    references = list(cell.each_reference())
    if not references:
        if cell.name() != database.top_cell_name:
            fail(f"report cell {cell.qname()} has no reference into the top cell {database.top_cell_name}")
        return [db.DCplxTrans()]
    if cell_id in seen:
        fail(f"report cell {cell.qname()} refers to itself")
    result = []
    for reference in references:
        for parent in sample_to_top(database, reference.parent_cell_id, seen + (cell_id,)):
            result.append(parent * reference.trans)
    return result


def instances(gds, top_name, names):
    """Transformations in um into the top cell of every instance of each named cell in a GDS."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    result = {name: [] for name in names}
    targets = {}
    for name in names:
        if name == top_name:
            result[name].append(db.DCplxTrans())
            continue
        cell = layout.cell(name)
        if cell is None:
            fail(f"{gds} has no cell {name}, which its report names")
        targets[cell.cell_index()] = name
    if targets:
        walk = top.begin_instances_rec()
        walk.targets = list(targets)
        while not walk.at_end():
            result[targets[walk.inst_cell().cell_index()]].append(walk.dtrans() * walk.inst_dtrans())
            walk.next()
    for name, found in result.items():
        if not found:
            fail(f"{gds} has no instance of cell {name} in {top_name}, which its report names")
    return result


def markers(report, gds):
    """(rule, box in um in the top cell) of each marker at every instance of its report cell in
    the GDS that the deck read, and the number of markers the report holds."""
    database = rdb.ReportDatabase()
    try:
        database.load(report)
    except Exception as error:  # noqa: BLE001 - any failure to read is a failed check
        fail(f"{report} can't be read: {error}")
    cells = {}
    for cell in database.each_cell():
        cells[cell.rdb_id()] = cell
    placed = instances(gds, database.top_cell_name, {cell.name() for cell in cells.values()})
    # the sample instance that the report lists must be one of those found in the GDS
    for cell_id, cell in cells.items():
        known = {trans_key(trans) for trans in placed[cell.name()]}
        for trans in sample_to_top(database, cell_id):
            if trans_key(trans) not in known:
                fail(f"{report}: the sample instance {trans} of report cell {cell.qname()} is not an instance "
                     f"of {cell.name()} in {gds}")
    found = []
    count = 0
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
        cell = cells.get(item.cell_id())
        if cell is None:
            fail(f"{report}: a marker of {rule} names report cell {item.cell_id()}, which the report lacks")
        count += 1
        for trans in placed[cell.name()]:
            found.append((rule, trans * box))
    return found, count


def on_cut_line(box, inner, band):
    """True where a marker box lies within band um of a cut line (the inner box's edges)."""
    c0, d0, c1, d1 = inner
    grown = db.DBox(c0 - band, d0 - band, c1 + band, d1 + band)
    shrunk = db.DBox(c0 + band, d0 + band, c1 - band, d1 - band)
    return box.overlaps(grown) and not box.inside(shrunk)


def kit_pad(rule, box, pads, bonds):
    """True where a marker of one of the kit's pad rules lies where the kit's bond pad meets its
    I/O cell: on an I/O cell and within the rule's distance of a bond pad, or inside a bond pad."""
    if rule.startswith(KIT_BOND_PAD_RULES):
        return any(box.inside(bond) for bond in bonds)
    for name, distance in KIT_PAD_RULES.items():
        if rule.startswith(name):
            return (any(box.overlaps(pad) for pad in pads)
                    and any(box.inside(bond.enlarged(distance, distance)) for bond in bonds))
    return False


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
            if kit_pad(rule, box, pads, bonds):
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
    parser.add_argument("--threads", type=int, default=4, help="threads of the main deck")
    parser.add_argument("--jobs", type=int, default=8, help="decks run at once")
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
    tile_boxes = tiles(boxes)
    tile_gds = lambda number: os.path.join(args.out, f"tile{number}.gds")  # noqa: E731
    pads, bonds, srams = cut(args.gds, args.top, boxes, gds, tile_boxes, tile_gds)

    lines = [f"die {die}, core {core}, cut outside the core shrunk by {args.margin:g} um, "
             f"markers within {args.band:g} um of a cut line not counted; the maximal deck in {len(tile_boxes)} "
             f"tiles of up to {TILE_UM:g} um with {TILE_MARGIN:g} um around each, a marker counted in the tile "
             f"that holds its centre"]
    runs = [("main", decks["main"], gds, "drc_cut", args.threads), ("own", decks["own"], gds, "drc_cut", 1)]
    runs += [(f"maximal_tile{number}", decks["maximal"], tile_gds(number), f"drc_cut_tile{number}", 1)
             for number in range(len(tile_boxes))]
    reports = run_decks(runs, args.out, args.jobs)
    found = {"maximal": []}
    for name in ("main", "own"):
        found[name], count = markers(reports[name][0], gds)
        lines.append(f"{name} deck: {count} markers in its report, {len(found[name])} at every instance of their "
                     f"cells, {reports[name][1]:.0f} s, {reports[name][0]}")
    slowest = 0.0
    reported = 0
    for number, box in enumerate(tile_boxes):
        report, seconds = reports[f"maximal_tile{number}"]
        own_box = db.DBox(*box)
        tile_markers, count = markers(report, tile_gds(number))
        found["maximal"] += [(rule, marker) for rule, marker in tile_markers if own_box.contains(marker.center())]
        reported += count
        slowest = max(slowest, seconds)
    lines.append(f"maximal deck: {reported} markers in the tiles' reports, {len(found['maximal'])} at every instance "
                 f"of their cells in the tiles that hold them, slowest tile {slowest:.0f} s, "
                 f"{os.path.join(args.out, 'maximal_tile*.lyrdb')}")
    judged, total = judge(found, inner, args.band, pads, bonds, srams)
    lines += judged
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
