#!/usr/bin/env python3
"""Writes the report of a level's metal-only change: the masks that changed, the spares used, the
nets rerouted and sign-off's frozen figures, and at the top the areas of the ring corrections
that follow the patch with the masks that changed inside them. Every input must be present and
read in full."""

import argparse
import csv
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

ALLOWED_MASKS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
COLUMNS = ["row", "kind", "instance", "cell", "pin", "net", "was", "function"]
FROZEN_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
# a metal-only change adds, removes, resizes and moves no cell
ZERO_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")
GDS_LAYER = re.compile(r"^(\S+)\s+(\d+/\d+)\s+xor (\d+) polygons ([0-9.]+) um2(.*)$")
GDS_VERDICT = re.compile(r"^gds-compare: (PASS|FAIL) (.*)$")
GDS_OTHER = re.compile(r"^(base |new |top cell |XOR in |compared in |corrected area )")
GDS_INSIDE = re.compile(r"^(\S+)\s+(\d+/\d+)\s+xor (\d+) polygons inside the corrected areas$")
# the corrections move bond pads, which sign-off counts as moved cells, and rewire the VSS net
CORRECTION_MOVED = re.compile(r"^IO_BOND_\S+ moved ")
CORRECTION_NETS = ("VSS",)
WIRES_LINE = re.compile(r"^  (rerouted|new) (\S+): (.*)$")
WIRES_VERDICT = re.compile(r"^(PASS|FAIL) held wires (\S+): (.*)$")


class Missing(Exception):
    pass


def read_lines(path, what):
    if not os.path.isfile(path):
        raise Missing(f"no {what} {path}")
    with open(path, encoding="utf-8") as source:
        return source.read().splitlines()


def layer_masks(path):
    """GDS layer/datatype to mask name, from the kit's layer properties"""
    if not os.path.isfile(path):
        raise Missing(f"no layer properties {path}")
    masks = {}
    for node in ElementTree.parse(path).iter("properties"):
        name, source = node.findtext("name"), node.findtext("source")
        if name and source and re.match(r"^\d+/\d+$", source):
            masks[source] = name.split(".")[0]
            masks.setdefault(source.split("/")[0], name.split(".")[0])
    return masks


def changed_masks(path, lyp):
    """(mask, layer, polygons, area, note) for each layer that the GDS comparison names"""
    masks = layer_masks(lyp)
    layers = []
    inside = []
    verdict = None
    summary = None
    inside_summary = None
    for number, line in enumerate(read_lines(path, "GDS comparison"), 1):
        match = GDS_INSIDE.match(line)
        if match:
            inside.append(match.groups())
            continue
        if line.startswith("changed masks inside the corrected areas: "):
            inside_summary = line.split(": ", 1)[1]
            continue
        match = GDS_LAYER.match(line)
        if match:
            name, pair, polygons, area, note = match.groups()
            mask = masks.get(pair) or masks.get(pair.split("/")[0])
            if mask is None:
                raise Missing(f"{path}:{number}: layer {pair} is not in {lyp}")
            layers.append((mask, f"{name} {pair}", polygons, area, note.lstrip(", ")))
        elif line.startswith("changed masks: "):
            summary = line.split(": ", 1)[1]
        elif GDS_VERDICT.match(line):
            verdict = GDS_VERDICT.match(line).groups()
        elif line.strip() and not GDS_OTHER.match(line):
            raise Missing(f"{path}:{number}: unparsed line: {line.strip()}")
    if verdict is None or summary is None:
        raise Missing(f"{path} holds no verdict or no line of changed masks")
    if not layers:
        raise Missing(f"{path} names no changed layer")
    return layers, summary, verdict, inside, inside_summary


def corrected_areas(path):
    """(box, masks, reason) of each area that the ring corrections list."""
    areas = []
    for number, line in enumerate(read_lines(path, "list of corrected areas"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 5)
        if len(words) < 6:
            raise Missing(f"{path}:{number}: unparsed line: {line.strip()}")
        try:
            box = tuple(float(word) for word in words[:4])
        except ValueError:
            raise Missing(f"{path}:{number}: unparsed line: {line.strip()}") from None
        areas.append((box, words[4], words[5].strip()))
    if not areas:
        raise Missing(f"{path} lists no area")
    return areas


def patch_rows(path):
    lines = [line for line in read_lines(path, "patch table") if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        raise Missing(f"{path} has no header {','.join(COLUMNS)}")
    table = []
    for row in rows[1:]:
        if len(row) != len(COLUMNS):
            raise Missing(f"{path}: unparsed row {','.join(row)}")
        table.append(dict(zip(COLUMNS, row)))
    if not table:
        raise Missing(f"{path} holds no row")
    return table


def rerouted_nets(path):
    nets = []
    verdict = None
    for line in read_lines(path, "held-wire report"):
        match = WIRES_LINE.match(line)
        if match:
            nets.append(match.groups())
            continue
        match = WIRES_VERDICT.match(line)
        if match:
            verdict = match.groups()
    if verdict is None:
        raise Missing(f"{path} holds no verdict of the held-wire check")
    if not nets:
        raise Missing(f"{path} names no rerouted net")
    return nets, verdict


def figure_value(figures, name):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Missing(f"no figure {name} in sign-off's report")
    return value


def signoff_figures(path):
    if not os.path.isfile(path):
        raise Missing(f"no sign-off report {path}")
    with open(path, encoding="utf-8") as source:
        report = json.load(source)
    frozen = report.get("checks", {}).get("frozen")
    if not isinstance(frozen, dict) or "status" not in frozen:
        raise Missing(f"{path} holds no frozen check")
    figures = frozen.get("figures") or report.get("figures")
    if not isinstance(figures, dict):
        raise Missing(f"{path} holds no frozen figures")
    items = [item for item in frozen.get("items") or [] if isinstance(item, dict)]
    failed = [item.get("name", "?") for item in items if item.get("status") != "pass"]
    status = f"{frozen['status']} ({len(items) - len(failed)} of {len(items)} items passed" + \
        (f"; not passed: {', '.join(failed)})" if failed else ")")
    return report.get("verdict", "not given"), status, {name: figure_value(figures, name) for name in FROZEN_FIGURES}


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def literal(text):
    if text == "-":
        return "open"
    return f"``{text}``" if text else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--table", required=True, help="the level's patch table")
    parser.add_argument("--gds-compare", required=True, help="output of scripts/gds_compare.py against the base")
    parser.add_argument("--wires", required=True, help="output of scripts/eco_wires.py")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the patched level")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--corrections", help="the areas of the top's ring corrections, where the level has them")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        layers, mask_summary, (gds_verdict, gds_summary), inside, inside_summary = changed_masks(args.gds_compare, args.layers)
        areas = corrected_areas(args.corrections) if args.corrections else []
        rows = patch_rows(args.table)
        nets, (wires_verdict, wires_level, wires_summary) = rerouted_nets(args.wires)
        verdict, frozen_status, figures = signoff_figures(args.signoff)
    except (Missing, ValueError, OSError) as error:
        print(f"FAIL ECO report {args.level}: {error}")
        return 1

    faults = []
    for mask in sorted({layer[0] for layer in layers} - set(ALLOWED_MASKS)):
        faults.append(f"mask {mask} changed, outside Metal1 to Metal3")
    if gds_verdict != "PASS":
        faults.append(f"the GDS comparison failed: {gds_summary}")
    if wires_verdict != "PASS":
        faults.append(f"the held-wire check failed: {wires_summary}")
    if wires_level != args.level:
        faults.append(f"the held-wire report is of {wires_level}, not {args.level}")
    if inside and not areas:
        faults.append("the GDS comparison names differences inside corrected areas, but no corrections are given")
    if areas and inside_summary is None:
        faults.append("the GDS comparison was not made against the corrected areas")
    expected = {name: 0 for name in ZERO_FIGURES}
    expected["nets_rerouted"] = len(nets)
    if areas:
        # the corrections' moved bond pads and the rewired VSS net come on top of the patch
        expected["cells_moved"] = sum(1 for _, _, reason in areas if CORRECTION_MOVED.match(reason))
        expected["nets_rerouted"] += len(CORRECTION_NETS)
    for name, value in expected.items():
        if figures[name] != value:
            faults.append(f"sign-off's {name} is {figures[name]}, not {value}")

    # spares, one line each, with their function and pins
    spares = {}
    for row in rows:
        if row["kind"] == "spare":
            spare = spares.setdefault(row["instance"], {"cell": row["cell"], "pins": [], "function": []})
            spare["pins"].append(f"{row['pin']} {literal(row['net'])}")
            if row["function"]:
                spare["function"].append(row["function"])
    design = [row for row in rows if row["kind"] == "design"]

    title = f"Metal-only change of {args.level}" + (" and its ring corrections" if areas else "")
    out = [f".. written by scripts/eco_report.py from {args.table}, {args.gds_compare}, {args.wires} and {args.signoff}",
           "", title, "=" * len(title), "",
           f"The patch table holds {len(rows)} rows: {len(spares)} spare cells are wired in and "
           f"{len(design)} pins of the design's own cells are moved. "
           f"Sign-off's verdict on the patched layout is {verdict}, and its frozen check reads {frozen_status}.", ""]

    out += ["Masks changed", "-------------", "",
            f"The GDS comparison with the base names the masks {mask_summary}.", ""]
    out += table(["mask", "layer", "XOR polygons", "XOR area (um²)", "note"],
                 [[mask, layer, polygons, area, note or "-"] for mask, layer, polygons, area, note in layers])

    if areas:
        out += ["Ring corrections", "----------------", "",
                f"The pad ring and core ring corrections list {len(areas)} areas. Inside them the GDS comparison "
                f"names the masks {inside_summary}, and outside them only the masks above. Sign-off's frozen figures "
                f"count their {expected['cells_moved']} moved bond pads and the rewired VSS net.", ""]
        out += table(["area (um)", "masks that may differ", "reason"],
                     [[f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})", masks, reason]
                      for box, masks, reason in areas])
        out += table(["layer", "XOR polygons inside the areas"], [[f"{name} {pair}", count] for name, pair, count in inside])

    out += ["Spares used", "-----------", ""]
    out += table(["spare", "cell", "pins", "function"],
                 [[f"``{name}``", spare["cell"], ", ".join(spare["pins"]), literal("; ".join(spare["function"]))]
                  for name, spare in sorted(spares.items())])
    if design:
        out += ["Pins of the design moved", "------------------------", ""]
        out += table(["row", "pin", "from", "to", "reason"],
                     [[row["row"], f"``{row['instance']}/{row['pin']}``", literal(row["was"]), literal(row["net"]),
                       row["function"] or "-"] for row in design])

    existing = sum(1 for kind, _, _ in nets if kind == "rerouted")
    out += ["Nets rerouted", "-------------", "",
            f"{existing} existing nets are rerouted and {len(nets) - existing} new nets are routed. "
            f"The held-wire check reads {literal(wires_summary)}.", ""]
    out += table(["net", "kind", "wiring"], [[f"``{name}``", kind, wiring] for kind, name, wiring in nets])

    out += ["Frozen figures", "--------------", ""]
    out += table(["figure", "value"], [[name, str(figures[name])] for name in FROZEN_FIGURES])

    with open(args.output, "w", encoding="utf-8") as target:
        target.write("\n".join(out).rstrip("\n") + "\n")
    for fault in faults:
        print(f"FAIL ECO report {args.level}: {fault}")
    if faults:
        return 1
    print(f"PASS ECO report {args.level}: masks {mask_summary} changed, {len(spares)} spares used, "
          f"{len(nets)} nets rerouted; written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
