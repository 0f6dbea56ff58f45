#!/usr/bin/env python3
"""Per-layer XOR of two GDS files, flat from the top cell, for a metal-only change.

python3 scripts/gds_compare.py BASE.gds NEW.gds [--top CELL] [--threads 4] [--mode deep|tiled] [--refill FILE]

One line is printed for every layer and datatype that differs. A difference on a layer other
than Metal1, Via1, Metal2, Via2 and Metal3 fails. --refill writes the filled metals (Metal1 to
Metal5) that differ, comma separated, for the fill script.
"""

import argparse
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

MASKS = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
         49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
         134: "TopMetal2"}
CHANGEABLE = (8, 19, 10, 29, 30)
UPPER = (49, 50, 66, 67, 125, 126, 133, 134)
FILLED = (8, 10, 30, 50, 67)


def layer_names():
    """Layer names of the kit's layer properties, as name.purpose by (layer, datatype)."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        sys.exit(f"gds-compare: FAIL no layer properties file {path}; set PDK_ROOT")
    text = open(path).read()
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)(?:@\d+)?</source>", text):
        names[(int(layer), int(datatype))] = name
    for number, mask in MASKS.items():
        if names.get((number, 0), "").split(".")[0] != mask:
            sys.exit(f"gds-compare: FAIL the kit names layer {number}/0 {names.get((number, 0))}, not {mask}")
    return names


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds-compare: FAIL {path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds-compare: FAIL {path} has {len(tops)} top cells; name one with --top")
    return tops[0]


def xor_tiled(base, base_top, new, new_top, keys, threads, tile):
    """XOR of every layer in one tiled pass, flat, on the given number of threads."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(tile, tile)
    outputs, script = {}, []
    for number, key in enumerate(keys):
        for prefix, layout, top in (("a", base, base_top), ("b", new, new_top)):
            index = layout.find_layer(*key)
            if index is None:
                processor.input(f"{prefix}{number}", db.Region())
            else:
                processor.input(f"{prefix}{number}", top.begin_shapes_rec(index))
        outputs[key] = db.Region()
        processor.output(f"o{number}", outputs[key])
        script.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("per-layer XOR")
    return {key: region.merged() for key, region in outputs.items()}


def layer_difference(base, base_top, new, new_top, key, store, xor=None):
    """XOR polygons, their area in um2, and the texts found in only one file, of one layer."""
    regions, labels = [], []
    for layout, top in ((base, base_top), (new, new_top)):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            labels.append(db.Region())
            continue
        if xor is None:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        labels.append(db.Texts(shapes, store).polygons(1, 1))
    if xor is None:
        xor = regions[0] ^ regions[1]
        xor = xor.flatten().merged() if not xor.is_empty() else db.Region()
    same = db.PropertyConstraint.SamePropertiesConstraint
    return (xor.count(), xor.area() * base.dbu * base.dbu,
            labels[0].not_(labels[1], same).count(), labels[1].not_(labels[0], same).count())


STATE = {}


def deep_job(key):
    # Each worker keeps its own store for the run. A store knows a layout by its address, so the
    # layouts stay alive as long as the store does.
    if "store" not in STATE:
        STATE["store"] = db.DeepShapeStore()
        STATE["store"].threads = 1
    base, base_top, new, new_top = STATE["layouts"]
    return key, layer_difference(base, base_top, new, new_top, key, STATE["store"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mode", choices=("deep", "tiled"), default="deep")
    parser.add_argument("--tile", type=float, default=500.0, help="tile size in um, tiled mode")
    parser.add_argument("--refill", help="file for the comma separated list of filled metals that differ")
    arguments = parser.parse_args()
    names = layer_names()

    began = time.time()
    layouts = []
    for path in (arguments.base, arguments.new):
        if not os.path.isfile(path):
            sys.exit(f"gds-compare: FAIL no GDS {path}")
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, new = layouts
    if base.dbu != new.dbu:
        sys.exit(f"gds-compare: FAIL database units differ ({base.dbu} and {new.dbu} um)")
    base_top = top_cell(base, arguments.base, arguments.top)
    new_top = top_cell(new, arguments.new, arguments.top or base_top.name)
    if new_top.name != base_top.name:
        sys.exit(f"gds-compare: FAIL top cells differ ({base_top.name} and {new_top.name})")
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    print(f"base {arguments.base}")
    print(f"new  {arguments.new}")
    print(f"top cell {base_top.name}, {len(keys)} layers, read in {time.time() - began:.0f} s")

    # deep mode: one layer a worker process; tiled mode: all layers in one pass of threads
    if arguments.mode == "deep":
        STATE["layouts"] = (base, base_top, new, new_top)
        with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
            results = dict(pool.imap_unordered(deep_job, keys))
        how = f"deep mode, {arguments.threads} workers"
    else:
        store = db.DeepShapeStore()
        xors = xor_tiled(base, base_top, new, new_top, keys, arguments.threads, arguments.tile)
        results = {key: layer_difference(base, base_top, new, new_top, key, store, xors[key]) for key in keys}
        how = f"tiles of {arguments.tile:.0f} um, {arguments.threads} threads"

    changed, frozen = [], []
    for key in keys:
        name = names.get(key, "unnamed")
        polygons, area, only_base, only_new = results[key]
        if polygons == 0 and only_base == 0 and only_new == 0:
            continue
        changed.append(key)
        line = f"{name:<20} {f'{key[0]}/{key[1]}':<7} xor {polygons} polygons {area:.3f} um2"
        if only_base or only_new:
            line += f", {only_base} texts only in the base, {only_new} only in the new GDS"
        if key[0] not in CHANGEABLE:
            frozen.append(name)
            line += ", frozen layer" + (" (Via3 and up)" if key[0] in UPPER else "")
        print(line)

    masks = sorted({key[0] for key in changed}, key=lambda number: list(MASKS).index(number) if number in MASKS else 99)
    print(f"compared in {time.time() - began:.0f} s, {how}")
    print("changed masks: " + (", ".join(MASKS.get(number, names.get((number, 0), str(number)).split(".")[0])
                                        for number in masks) or "none"))
    if arguments.refill:
        with open(arguments.refill, "w") as stream:
            stream.write(",".join(MASKS[number] for number in FILLED if number in masks) + "\n")
    if frozen:
        print(f"gds-compare: FAIL frozen layers differ: {', '.join(frozen)}")
        return 1
    print("gds-compare: PASS no layer outside Metal1, Via1, Metal2, Via2 and Metal3 differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
