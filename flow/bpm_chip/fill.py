"""python3 fill.py MERGED.gds FILLED.gds [--base BASE_FILLED.gds --refill Metal2,Metal3]

Fill shapes go on the kit's filler datatype (22) in the top cell, inside the seal ring, within
the kit's filler rules (widths up to 5 um, its spacings to other shapes). Activ and GatPoly
fill stays outside every cell.

With --base, the fill of a metal-only change: every fill layer not named in --refill is copied
from the base's filled GDS, and the named metal layers are filled again against MERGED. A copied
fill shape is left out where MERGED keeps out fill that the base did not (a pad or bond pad moved
by the ring corrections), so that the copy keeps the fill's distances to the new layout.
"""

import argparse
import multiprocessing
import os
import sys
import time

import klayout.db as db

FILLER = 22
TILE = 120.0
WORKERS = 4

# pattern: shape width and height, gap between shapes, and the layers kept away at each spacing;
# metal fill has a second pass of small squares (side, gap) for the room between thin wires
METALS = {
    number: {"size": (5.0, 2.0) if number in (8, 30, 67) else (2.0, 5.0), "gap": 1.2, "small": (1.2, 0.6),
             "keep": {0.42: [(number, 0), (number, 2), (number, 22), (number, 23), (number, 24)],
                      1.0: [(26, 0), (160, 0)]}}
    for number in (8, 10, 30, 50, 67)
}
METAL_NAMES = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
ACTIV = {"size": (5.0, 5.0), "gap": 0.6,
         "keep": {0.42: [(1, 0), (1, 20), (1, 22)], 1.1: [(5, 0), (5, 22), (6, 0)],
                  1.0: [(26, 0), (31, 0), (32, 0), (1, 23)], 1.5: [(46, 21)]}}
GATPOLY = {"size": (5.0, 5.0), "gap": 0.8,
           "keep": {1.1: [(1, 0), (1, 20), (1, 22), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (26, 0), (31, 0), (32, 0)],
                    0.8: [(5, 22)], 0.0: [(5, 23)]}}

# Metal fill stays out of the pad ring's cells and bond pads, and out of the SRAMs on the layers
# they draw. Bond pads keep the kit's 7 um metal exit length (Pad.fR) free around them. The pad
# cells keep their Metal2 fill, without which the die's Metal2 falls to 31.8%, under MFil.h.
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")
PAD_FILLED = (10,)
PAD_MARGIN = 1.0
BOND_PAD_MARGIN = 7.0
SRAM_CELLS = "RM_IHPSG13_"
SRAM_SUFFIX = "_bist"
SRAM_METALS = (8, 10, 30, 50)
SRAM_MARGIN = 1.0

# Activ takes every other column of tiles and GatPoly what is left, so that each gets about
# half of the free area and both density minimums are met.
ACTIV_COLUMNS = 0


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shapes(layout, top, numbers, box):
    region = db.Region()
    for number, purpose in numbers:
        index = layout.find_layer(number, purpose)
        if index is not None:
            region.insert(db.RecursiveShapeIterator(layout, top, index, box, False))
    return region


def tile_fill(job):
    """Lower-left corners of the fill shapes in one tile, on the pattern's global grid."""
    number, pattern, corners, kind = job
    layout, top, free = STATE["layout"], STATE["top"], STATE[kind]
    tile = db.Box(*corners)
    dbu = layout.dbu
    width, height = (round(value / dbu) for value in pattern["size"])
    gap = round(pattern["gap"] / dbu)
    area = free & db.Region(tile)
    if kind == "metal":
        area -= STATE["blocked"].get(number, db.Region())
    if area.is_empty():
        return number, [], []
    for spacing, numbers in pattern["keep"].items():
        reach = round(spacing / dbu) + 1
        near = shapes(layout, top, numbers, tile.enlarged(reach + 10, reach + 10))
        if not near.is_empty():
            area -= near.sized(reach)
    corners = place(area, width, height, gap)
    small = pattern.get("small")
    if small:
        # Squares go into what the bars leave, a full gap inside the tile, so that they keep
        # the gap to the next tile's fill too.
        side, small_gap = round(small[0] / dbu), round(small[1] / dbu)
        bars = db.Region([db.Box(x, y, x + width, y + height) for x, y in corners])
        rest = (area - bars.sized(small_gap)) & db.Region(tile.enlarged(-small_gap, -small_gap))
        return number, corners, place(rest, side, side, small_gap)
    return number, corners, []


def place(area, width, height, gap):
    """Lower-left corners of width x height shapes that fit into area, on a grid of the given gap."""
    scratch = db.Layout()
    holder, unit = scratch.create_cell("holder"), scratch.create_cell("unit")
    holder.fill_region(area, unit.cell_index(), db.Box(0, 0, width, height), db.Vector(width + gap, 0), db.Vector(0, height + gap),
                       db.Point(0, 0), None, db.Vector(), None)
    return [(trans.disp.x, trans.disp.y) for instance in holder.each_inst() for trans in instance.cell_inst.each_trans()]


STATE = {}


def start(path, name):
    STATE["layout"] = layout = read(path)
    STATE["top"] = top = layout.cell(name)
    STATE["metal"], STATE["device"] = areas(layout, top)
    STATE["blocked"] = blocked(layout, top)


def areas(layout, top):
    """Inside the seal ring, for metal fill, and the part of it outside every cell, for Activ and GatPoly."""
    dbu, die = layout.dbu, top.bbox()
    seal = shapes(layout, top, [(39, 0)], die).merged()
    inside = seal.holes() if not seal.is_empty() else db.Region(die)
    inside -= seal.sized(round(2.0 / dbu))
    outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sealring"):
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            outlines.insert(instance.cell.bbox().transformed(trans))
    return inside, inside - outlines.merged()


def blocked(layout, top):
    """Keep-outs for metal fill by layer: pad ring cells and bond pads, and SRAMs on their own metals."""
    dbu = layout.dbu
    pads, bond_pads, srams = db.Region(), db.Region(), db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith(PAD_CELLS):
            continue
        bond_pad = name.startswith("bondpad")
        margin = round((BOND_PAD_MARGIN if bond_pad else PAD_MARGIN) / dbu)
        for trans in instance.cell_inst.each_cplx_trans():
            (bond_pads if bond_pad else pads).insert(instance.cell.bbox().transformed(trans).enlarged(margin, margin))
    macros = [cell.cell_index() for cell in layout.each_cell()
              if cell.name.startswith(SRAM_CELLS) and cell.name.endswith(SRAM_SUFFIX)]
    if macros:
        found = top.begin_instances_rec()
        found.targets = macros
        while not found.at_end():
            box = found.inst_cell().bbox().transformed(found.trans() * found.inst_trans())
            srams.insert(box.enlarged(round(SRAM_MARGIN / dbu), round(SRAM_MARGIN / dbu)))
            found.next()
    ring = (pads + bond_pads).merged()
    bond_pads.merge()
    srams.merge()
    kept = {}
    for number in METALS:
        kept[number] = bond_pads.dup() if number in PAD_FILLED else ring.dup()
        if number in SRAM_METALS:
            kept[number] += srams
    return kept


def tiles(die, pattern, dbu, column_of=None):
    width, height = (round(value / dbu) for value in pattern["size"])
    gap = round(pattern["gap"] / dbu)
    step_x, step_y = width + gap, height + gap
    size_x = max(1, round(TILE / dbu / step_x)) * step_x
    size_y = max(1, round(TILE / dbu / step_y)) * step_y
    first_x, first_y = die.left // step_x * step_x, die.bottom // step_y * step_y
    column = 0
    for left in range(first_x, die.right, size_x):
        if column_of is None or column % 2 == column_of:
            for bottom in range(first_y, die.top, size_y):
                yield (left, bottom, left + size_x, bottom + size_y)
        column += 1


def metal_fill(source, top_name, die, dbu, numbers, pool_jobs=()):
    """Bars and squares for the given metals, plus any further jobs, from one pool over source."""
    jobs = [(number, METALS[number], tile, "metal") for number in numbers for tile in tiles(die, METALS[number], dbu)]
    jobs += list(pool_jobs)
    results, squares = {}, {}
    with multiprocessing.get_context("fork").Pool(WORKERS, start, (source, top_name)) as pool:
        for number, corners, small in pool.imap_unordered(tile_fill, jobs, chunksize=4):
            results.setdefault(number, []).extend(corners)
            squares.setdefault(number, []).extend(small)
    return results, squares


def full(source, target, layout, top, began):
    dbu, die = layout.dbu, top.bbox()
    inside, device_area = areas(layout, top)
    kept_out = blocked(layout, top)
    print(f"fill area {inside.area() * dbu * dbu / 1e6:.3f} mm2 of {die.area() * dbu * dbu / 1e6:.3f}, "
          f"outside the cells {device_area.area() * dbu * dbu / 1e6:.3f} mm2, "
          f"pad ring {(kept_out[67] & inside).area() * dbu * dbu / 1e6:.3f} mm2 and SRAMs "
          f"{((kept_out[8] - kept_out[67]) & inside).area() * dbu * dbu / 1e6:.3f} mm2 without metal fill, "
          f"bond pads {(kept_out[10] & inside).area() * dbu * dbu / 1e6 - ((kept_out[8] - kept_out[67]) & inside).area() * dbu * dbu / 1e6:.3f} mm2 on Metal2")

    activ_jobs = [(1, ACTIV, tile, "device") for tile in tiles(die, ACTIV, dbu, ACTIV_COLUMNS)]
    results, squares = metal_fill(source, top.name, die, dbu, METALS, activ_jobs)
    print(f"metal and Activ fill found in {time.time() - began:.0f} s")

    # GatPoly after Activ, so that it keeps its distance from the new Activ fill as well
    add(layout, top, 1, ACTIV["size"], ACTIV["gap"], results.pop(1, []))
    with_activ = target + ".activ.gds"
    layout.write(with_activ)
    with multiprocessing.get_context("fork").Pool(WORKERS, start, (with_activ, top.name)) as pool:
        jobs = [(5, GATPOLY, tile, "device") for tile in tiles(die, GATPOLY, dbu, None)]
        for number, corners, _ in pool.imap_unordered(tile_fill, jobs, chunksize=4):
            results.setdefault(number, []).extend(corners)
    for number, pattern in METALS.items():
        add(layout, top, number, pattern["size"], pattern["gap"], results.get(number, []))
        add(layout, top, number, (pattern["small"][0],) * 2, pattern["small"][1], squares.get(number, []), "small")
    add(layout, top, 5, GATPOLY["size"], GATPOLY["gap"], results.get(5, []))

    layout.write(target)
    os.remove(with_activ)


def refill(source, target, layout, top, base_path, refilled, began):
    base = read(base_path)
    base_top = base.cell(top.name)
    if base_top is None:
        sys.exit(f"fill: FAIL the base GDS {base_path} has no cell {top.name}")
    dbu, die = layout.dbu, top.bbox()
    if base.dbu != dbu or base_top.bbox() != die:
        sys.exit(f"fill: FAIL the base GDS {base_path} has another database unit or die box than {source}")

    # Every fill cell of the base is accounted for, so that no base fill is left out unseen.
    units = [(1, "bar")] + [(number, kind) for number in METALS for kind in ("bar", "small")] + [(5, "bar")]
    known = {unit_name(number, kind) for number, kind in units}
    strays = sorted({instance.cell.name for instance in base_top.each_inst()
                     if instance.cell.name.startswith("fill_") and instance.cell.name not in known})
    if strays:
        sys.exit(f"fill: FAIL fill cells in the base GDS that this script does not write: {' '.join(strays)}")
    for number, kind in units:
        if layout.cell(unit_name(number, kind)) is not None:
            sys.exit(f"fill: FAIL {source} already holds a cell {unit_name(number, kind)}")

    names = {number: name for name, number in METAL_NAMES.items()}
    print("refilled: " + (" ".join(names[number] for number in refilled) or "none") + ", copied from the base: "
          + " ".join(f"{number}/{FILLER}" for number in [1] + list(METALS) + [5] if number not in refilled))
    results, squares = metal_fill(source, top.name, die, dbu, refilled) if refilled else ({}, {})
    if refilled:
        print(f"metal fill found in {time.time() - began:.0f} s")

    # where the merged GDS keeps out fill that the base did not
    new_metal, base_metal = blocked(layout, top), blocked(base, base_top)
    added = {number: new_metal[number] - base_metal[number] for number in METALS}
    added[1] = added[5] = pad_outlines(layout, top) - pad_outlines(base, base_top)

    # fill cells in the order of a full fill
    for number, kind in units:
        if number in refilled:
            pattern = METALS[number]
            if kind == "bar":
                add(layout, top, number, pattern["size"], pattern["gap"], results.get(number, []))
            else:
                add(layout, top, number, (pattern["small"][0],) * 2, pattern["small"][1], squares.get(number, []), "small")
        else:
            copy(base, base_top, layout, top, number, kind, added[number])

    layout.write(target)


def pad_outlines(layout, top):
    """The outlines of the pad ring's cells and bond pads, which Activ and GatPoly fill stays out
    of, as of every cell."""
    outlines = db.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith(PAD_CELLS):
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            outlines.insert(instance.cell.bbox().transformed(trans))
    return outlines.merged()


def copy(base, base_top, layout, top, number, kind, kept_out):
    """The base's fill cell of one layer and size and its arrays, as they are, but for the shapes
    that overlap kept_out, the area that the merged GDS keeps out and the base did not."""
    name = unit_name(number, kind)
    source_unit = base.cell(name)
    if source_unit is None:
        sys.exit(f"fill: FAIL the base GDS has no cell {name}")
    unit = layout.create_cell(name)
    for index in base.layer_indexes():
        info = base.get_info(index)
        if source_unit.shapes(index).size() == 0:
            continue
        if (info.layer, info.datatype) != (number, FILLER) or source_unit.child_cells() != 0:
            sys.exit(f"fill: FAIL the base's {name} holds more than {number}/{FILLER} shapes")
        unit.shapes(layout.layer(number, FILLER)).insert(source_unit.shapes(index))
    arrays = shapes_count = dropped = 0
    unit_box = source_unit.bbox()
    spots = [polygon.bbox() for polygon in kept_out.merged().each()]
    for instance in base_top.each_inst():
        if instance.cell_index == source_unit.cell_index():
            array = instance.cell_inst.dup()
            array.cell_index = unit.cell_index()
            if not any(instance.bbox().overlaps(spot) for spot in spots):
                top.insert(array)
                arrays += 1
                shapes_count += array.size()
                continue
            # the row is taken apart, and each shape that overlaps the area is left out
            for trans in array.each_trans():
                box = unit_box.transformed(trans)
                if any(box.overlaps(spot) for spot in spots) and not (db.Region(box) & kept_out).is_empty():
                    dropped += 1
                    continue
                top.insert(db.CellInstArray(unit.cell_index(), trans))
                shapes_count += 1
            arrays += 1
    print(f"layer {number}/{FILLER}: {shapes_count} {kind}s in {arrays} rows, copied from the base"
          + (f", {dropped} left out where the merged GDS keeps out fill that the base did not" if dropped else ""))


def unit_name(number, kind):
    return f"fill_{number}_{kind}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--base", help="the base's filled GDS, whose fill is kept outside the refilled layers")
    parser.add_argument("--refill", default="", help="metal layers to fill again, comma separated (Metal1 to Metal5)")
    arguments = parser.parse_args()
    refilled = []
    for name in filter(None, (item.strip() for item in arguments.refill.split(","))):
        if name not in METAL_NAMES:
            sys.exit(f"fill: FAIL {name} is not one of the filled metals {', '.join(METAL_NAMES)}")
        refilled.append(METAL_NAMES[name])
    if refilled and not arguments.base:
        sys.exit("fill: FAIL --refill needs --base")

    began = time.time()
    layout = read(arguments.source)
    top = layout.top_cell()
    if arguments.base:
        refill(arguments.source, arguments.target, layout, top, arguments.base, [number for number in METALS if number in refilled], began)
    else:
        full(arguments.source, arguments.target, layout, top, began)
    print(f"filled in {time.time() - began:.0f} s")


def add(layout, top, number, size, gap, corners, kind="bar"):
    """One cell a layer and size holds the shape; rows of equal pitch become arrays."""
    dbu = layout.dbu
    width, height = (round(value / dbu) for value in size)
    step = width + round(gap / dbu)
    unit = layout.create_cell(unit_name(number, kind))
    unit.shapes(layout.layer(number, FILLER)).insert(db.Box(0, 0, width, height))
    # The tiles come back in any order, so rows and their shapes are sorted: the same fill then
    # gives the same GDS bytes in every run.
    rows = {}
    for x, y in sorted(set(corners)):
        rows.setdefault(y, []).append(x)
    arrays = 0
    for y in sorted(rows):
        xs = rows[y]
        start = xs[0]
        count = 1
        for x in xs[1:] + [None]:
            if x is not None and x == start + count * step:
                count += 1
                continue
            top.insert(db.CellInstArray(unit.cell_index(), db.Trans(db.Vector(start, y)), db.Vector(step, 0), db.Vector(0, 0), count, 1))
            arrays += 1
            if x is not None:
                start, count = x, 1
    print(f"layer {number}/{FILLER}: {len(set(corners))} {kind}s in {arrays} rows")


if __name__ == "__main__":
    main()
