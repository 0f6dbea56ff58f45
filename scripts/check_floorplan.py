#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import fnmatch
import os
import re
import sys

from def_layout import ORIENTATIONS, box_of, read_lef_sizes

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOPS = "sg13g2_sdf*"
PLAIN_FLOPS = "sg13g2_df*"


def def_statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (float(place.group(2)) / dbu, float(place.group(3)) / dbu, place.group(4)) if place else None
        components.append({"name": words[1], "master": words[2], "location": location})

    pins = []
    for statement in def_statements(text, "PINS"):
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        pins.append({
            "name": statement.split()[1],
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(2)) / dbu, float(place.group(3)) / dbu) if place else None,
        })

    blockages = []
    for statement in def_statements(text, "BLOCKAGES"):
        rect = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if rect:
            blockages.append([float(value) / dbu for value in rect.groups()])

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    special_layers = set(re.findall(r"\+ (?:ROUTED|NEW|SHIELD) (\w+)", "\n".join(def_statements(text, "SPECIALNETS"))))
    return die, components, pins, blockages, nets, special_layers


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    args = parser.parse_args()

    # settings as make exports them from the level's config.mk
    settings = os.environ
    lefs = [settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
    sizes, blocks = read_lef_sizes(lefs)
    die, components, pins, blockages, nets, special_layers = read_def(args.def_file)
    errors = []

    # placement status
    unplaced = [component["name"] for component in components if component["location"] is None]
    if unplaced:
        errors.append("%d instances are not placed, first %s" % (len(unplaced), unplaced[0]))
    placed = [component for component in components if component["location"] is not None]
    macros = [component for component in placed if component["master"] in blocks]
    cells = [component for component in placed if component["master"] not in blocks]

    # macro orientation
    for macro in macros:
        orient = macro["location"][2]
        if orient not in ("N", "FS"):
            errors.append("macro %s is in %s, only R0 and MX keep its pins facing the logic" % (macro["name"], ORIENTATIONS.get(orient, orient)))

    # halos
    halo = float(settings["MACRO_HALO"])
    macro_boxes = [box_of(macro, sizes) for macro in macros]
    keep_outs = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for box in macro_boxes]
    intruders = [cell["name"] for cell in cells if any(overlap(box_of(cell, sizes), keep_out) for keep_out in keep_outs)]
    if intruders:
        errors.append("%d cells lie within %.1f um of a macro, first %s" % (len(intruders), halo, intruders[0]))
    for macro, box in zip(macros, macro_boxes):
        if not any(blockage[0] <= box[0] and blockage[1] <= box[1] and blockage[2] >= box[2] for blockage in blockages if overlap(blockage, box)):
            errors.append("macro %s has no placement blockage for its halo" % macro["name"])

    # utilization of the area left by macros and halos
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    blocked_area = sum((blockage[2] - blockage[0]) * (blockage[3] - blockage[1]) for blockage in blockages)
    cell_area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in cells)
    utilization = 100.0 * cell_area / (core_area - blocked_area)
    target = float(settings["TARGET_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    if abs(utilization - target) > tolerance:
        errors.append("utilization %.1f%% is outside %.0f%% +- %.0f%%" % (utilization, target, tolerance))

    # pin sides and layers
    north = settings["PINS_NORTH"].split()
    south = settings["PINS_SOUTH"].split()
    column = float(settings["EAST_COLUMN"])
    allowed = SIGNAL_LAYERS[SIGNAL_LAYERS.index(settings["MIN_ROUTING_LAYER"]):SIGNAL_LAYERS.index(settings["MAX_ROUTING_LAYER"]) + 1]
    for pin in pins:
        if pin["location"] is None:
            errors.append("pin %s is not placed" % pin["name"])
            continue
        x, y = pin["location"]
        if matches(pin["name"], north) and abs(y - die[3]) > 1.0:
            errors.append("pin %s is not on the north edge (y = %.2f um)" % (pin["name"], y))
        elif matches(pin["name"], north) and x < die[2] - column:
            errors.append("pin %s lies west of the east column (x = %.2f um)" % (pin["name"], x))
        elif matches(pin["name"], south) and abs(y - die[1]) > 1.0:
            errors.append("pin %s is not on the south edge (y = %.2f um)" % (pin["name"], y))
        elif not matches(pin["name"], north + south):
            errors.append("pin %s has no side in the plan" % pin["name"])
        if pin["layer"] not in allowed:
            errors.append("pin %s is on %s, outside %s" % (pin["name"], pin["layer"], "-".join([allowed[0], allowed[-1]])))

    # routing layers
    if settings["MAX_ROUTING_LAYER"] not in SIGNAL_LAYERS:
        errors.append("signals may route on %s, above Metal5" % settings["MAX_ROUTING_LAYER"])
    above = special_layers - set(SIGNAL_LAYERS) - {"TopMetal1"}
    if above:
        errors.append("the power grid uses %s, above the partition's TopMetal1" % ", ".join(sorted(above)))

    # scan flops and chains
    scan = [cell for cell in cells if fnmatch.fnmatchcase(cell["master"], SCAN_FLOPS)]
    plain = [cell for cell in cells if fnmatch.fnmatchcase(cell["master"], PLAIN_FLOPS)]
    if not scan:
        errors.append("no scan flip-flops")
    if plain:
        errors.append("%d flip-flops have no scan input, first %s" % (len(plain), plain[0]["name"]))
    chains = int(settings.get("SCAN_CHAINS", "0"))
    if chains:
        stitched = sum(1 for pins_on_net in nets.values() for inst, pin in pins_on_net if pin == "SCD" and (inst, "Q") not in pins_on_net)
        if stitched != len(scan):
            errors.append("%d of %d scan flip-flops are on a chain" % (stitched, len(scan)))
        if not any(("PIN", "scan_in") in pins_on_net for pins_on_net in nets.values()):
            errors.append("scan_in starts no chain")

    print("%s: %d macros, %d cells, utilization %.1f%%, %d scan flip-flops, %d pins" % (args.def_file, len(macros), len(cells), utilization, len(scan), len(pins)))
    for error in errors:
        print("FAIL " + error)
    if errors:
        return 1
    print("PASS floorplan, pins, halos, utilization, scan and layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
