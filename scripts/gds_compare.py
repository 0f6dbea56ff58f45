#!/usr/bin/env python3
"""Per-layer XOR of two GDS files, flat from the top cell, for a metal-only change.

python3 scripts/gds_compare.py BASE.gds NEW.gds [--top CELL] [--threads 4] [--mode deep|tiled] [--refill FILE]
                              [--corrected AREAS]

One line is printed for every layer and datatype that differs. A difference on a layer other
than Metal1, Via1, Metal2, Via2 and Metal3 fails. --refill writes the filled metals (Metal1 to
Metal5) that differ, comma separated, for the fill script.

--corrected reads the areas of the top's ring corrections, one a line: x0 y0 x1 y1 in um, the
masks that may differ there (comma separated, or "all") and the reason. A difference inside such
an area, on a mask that it names, is printed but neither fails nor asks for a refill; the part of
a difference outside every area is judged as above.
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


def read_areas(path, names):
    """(box in um, set of mask names or {"all"}, reason) of each corrected area."""
    if not os.path.isfile(path):
        sys.exit(f"gds-compare: FAIL no corrected areas file {path}")
    known = set(MASKS.values()) | {"all"}
    areas = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 5)
        try:
            box = db.DBox(*(float(word) for word in words[:4]))
        except (ValueError, TypeError):
            sys.exit(f"gds-compare: FAIL {path}:{number}: not understood: {line.strip()}")
        if len(words) < 6 or box.empty() or box.width() <= 0 or box.height() <= 0:
            sys.exit(f"gds-compare: FAIL {path}:{number}: not understood: {line.strip()}")
        layers = set(words[4].split(","))
        if not layers <= known:
            sys.exit(f"gds-compare: FAIL {path}:{number}: unknown masks {', '.join(sorted(layers - known))}")
        areas.append((box, layers, words[5].strip()))
    if not areas:
        sys.exit(f"gds-compare: FAIL {path} lists no area")
    return areas


def allowed_region(areas, key, dbu):
    """The corrected areas in which a layer may differ, in database units."""
    mask = MASKS.get(key[0])
    region = db.Region()
    for box, layers, _ in areas:
        if "all" in layers or (mask and mask in layers):
            region.insert(box.to_itype(dbu))
    return region.merged()


def layer_difference(base, base_top, new, new_top, key, store, xor=None, allowed=None):
    """XOR polygons, their area in um2, and the texts found in only one file, of one layer; with
    allowed areas, the same figures outside them, and the XOR polygons inside them."""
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
    only = [labels[0].not_(labels[1], same), labels[1].not_(labels[0], same)]
    inside = 0
    if allowed is not None and not allowed.is_empty():
        inside = (xor & allowed).count()
        xor = xor - allowed
        only = [texts - allowed for texts in only]
    return (xor.count(), xor.area() * base.dbu * base.dbu, only[0].count(), only[1].count(), inside)


STATE = {}


def deep_job(key):
    # Each worker keeps its own store for the run. A store knows a layout by its address, so the
    # layouts stay alive as long as the store does.
    if "store" not in STATE:
        STATE["store"] = db.DeepShapeStore()
        STATE["store"].threads = 1
    base, base_top, new, new_top = STATE["layouts"]
    allowed = allowed_region(STATE["areas"], key, base.dbu) if STATE.get("areas") else None
    return key, layer_difference(base, base_top, new, new_top, key, STATE["store"], allowed=allowed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mode", choices=("deep", "tiled"), default="deep")
    parser.add_argument("--tile", type=float, default=500.0, help="tile size in um, tiled mode")
    parser.add_argument("--refill", help="file for the comma separated list of filled metals that differ")
    parser.add_argument("--corrected", help="areas of the ring corrections, in which a listed mask may differ")
    arguments = parser.parse_args()
    names = layer_names()
    areas = read_areas(arguments.corrected, names) if arguments.corrected else []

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
    for box, layers, reason in areas:
        print(f"corrected area ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
              f"{','.join(sorted(layers))}: {reason}")

    # deep mode: one layer a worker process; tiled mode: all layers in one pass of threads
    if arguments.mode == "deep":
        STATE["layouts"] = (base, base_top, new, new_top)
        STATE["areas"] = areas
        with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
            results = dict(pool.imap_unordered(deep_job, keys))
        how = f"deep mode, {arguments.threads} workers"
    else:
        store = db.DeepShapeStore()
        xors = xor_tiled(base, base_top, new, new_top, keys, arguments.threads, arguments.tile)
        results = {key: layer_difference(base, base_top, new, new_top, key, store, xors[key],
                                         allowed_region(areas, key, base.dbu) if areas else None) for key in keys}
        how = f"tiles of {arguments.tile:.0f} um, {arguments.threads} threads"

    changed, frozen, corrected = [], [], []
    for key in keys:
        name = names.get(key, "unnamed")
        polygons, area, only_base, only_new, inside = results[key]
        if inside:
            corrected.append(key)
            print(f"{name:<20} {f'{key[0]}/{key[1]}':<7} xor {inside} polygons inside the corrected areas")
        if polygons == 0 and only_base == 0 and only_new == 0:
            continue
        changed.append(key)
        line = f"{name:<20} {f'{key[0]}/{key[1]}':<7} xor {polygons} polygons {area:.3f} um2"
        if areas:
            line += " outside the corrected areas"
        if only_base or only_new:
            line += f", {only_base} texts only in the base, {only_new} only in the new GDS"
        if key[0] not in CHANGEABLE:
            frozen.append(name)
            line += ", frozen layer" + (" (Via3 and up)" if key[0] in UPPER else "")
        print(line)

    def mask_names(keys_changed):
        numbers = sorted({key[0] for key in keys_changed},
                         key=lambda number: list(MASKS).index(number) if number in MASKS else 99)
        return numbers, ", ".join(MASKS.get(number, names.get((number, 0), str(number)).split(".")[0])
                                  for number in numbers) or "none"

    masks, text = mask_names(changed)
    print(f"compared in {time.time() - began:.0f} s, {how}")
    print("changed masks: " + text)
    if areas:
        print("changed masks inside the corrected areas: " + mask_names(corrected)[1])
    if arguments.refill:
        with open(arguments.refill, "w") as stream:
            stream.write(",".join(MASKS[number] for number in FILLED if number in masks) + "\n")
    if frozen:
        print(f"gds-compare: FAIL frozen layers differ: {', '.join(frozen)}")
        return 1
    if areas:
        print("gds-compare: PASS no layer outside Metal1, Via1, Metal2, Via2 and Metal3 differs outside the corrected areas")
        return 0
    print("gds-compare: PASS no layer outside Metal1, Via1, Metal2, Via2 and Metal3 differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
