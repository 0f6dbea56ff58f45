"""python3 fill.py MERGED.gds FILLED.gds

Fill shapes go on the kit's filler datatype (22) in the top cell, inside the seal ring, within
the kit's filler rules (widths up to 5 um, its spacings to other shapes). Activ and GatPoly
fill stays outside every cell.
"""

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


def main():
    source, target = sys.argv[1:3]
    began = time.time()
    layout = read(source)
    dbu = layout.dbu
    top = layout.top_cell()
    die = top.bbox()

    inside, device_area = areas(layout, top)
    kept_out = blocked(layout, top)
    print(f"fill area {inside.area() * dbu * dbu / 1e6:.3f} mm2 of {die.area() * dbu * dbu / 1e6:.3f}, "
          f"outside the cells {device_area.area() * dbu * dbu / 1e6:.3f} mm2, "
          f"pad ring {(kept_out[67] & inside).area() * dbu * dbu / 1e6:.3f} mm2 and SRAMs "
          f"{((kept_out[8] - kept_out[67]) & inside).area() * dbu * dbu / 1e6:.3f} mm2 without metal fill, "
          f"bond pads {(kept_out[10] & inside).area() * dbu * dbu / 1e6 - ((kept_out[8] - kept_out[67]) & inside).area() * dbu * dbu / 1e6:.3f} mm2 on Metal2")

    jobs = [(number, pattern, tile, "metal") for number, pattern in METALS.items() for tile in tiles(die, pattern, dbu)]
    jobs += [(1, ACTIV, tile, "device") for tile in tiles(die, ACTIV, dbu, ACTIV_COLUMNS)]
    results, squares = {}, {}
    with multiprocessing.get_context("fork").Pool(WORKERS, start, (source, top.name)) as pool:
        for number, corners, small in pool.imap_unordered(tile_fill, jobs, chunksize=4):
            results.setdefault(number, []).extend(corners)
            squares.setdefault(number, []).extend(small)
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
    print(f"filled in {time.time() - began:.0f} s")


def add(layout, top, number, size, gap, corners, kind="bar"):
    """One cell a layer and size holds the shape; rows of equal pitch become arrays."""
    dbu = layout.dbu
    width, height = (round(value / dbu) for value in size)
    step = width + round(gap / dbu)
    unit = layout.create_cell(f"fill_{number}_{kind}")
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
