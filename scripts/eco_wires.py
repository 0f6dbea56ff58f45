#!/usr/bin/env python3
"""Compares a patched DEF with its base: everything but the nets must be the same, and only the
nets that the patch touches, and new eco_* nets, may be wired differently. Prints the nets
rerouted with the layers and vias of their new wiring, and a FAIL line for each fault."""

import argparse
import os
import re
import sys

# the patch may change Metal1 to Metal3 alone
ALLOWED_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
SECTIONS = {
    "VIAS": "vias", "NONDEFAULTRULES": "nondefault rules", "COMPONENTS": "components", "PINS": "pins",
    "BLOCKAGES": "blockages", "SPECIALNETS": "special nets", "REGIONS": "regions", "GROUPS": "groups",
    "FILLS": "fills", "PROPERTYDEFINITIONS": "property definitions", "PINPROPERTIES": "pin properties",
    "SCANCHAINS": "scan chains", "NETS": "nets",
}
HEADER_KINDS = {"ROW": "rows", "TRACKS": "tracks", "GCELLGRID": "gcell grid", "DIEAREA": "die area"}
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WORDS = {"(", ")", "*", "RECT", "VIRTUAL", "TAPER"}
WORDS_WITH_VALUE = {"MASK", "TAPERRULE", "STYLE"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def plain(name):
    return name.replace("\\", "")


def statements(path):
    """(section, tokens of one statement) for every statement of the DEF, comments left out"""
    section = "header"
    tokens = []
    with open(path, encoding="utf-8") as source:
        for line in source:
            if line.lstrip().startswith("#"):
                continue
            words = line.split()
            if not words:
                continue
            if not tokens and words[0] == "END" and len(words) > 1 and words[1] in SECTIONS:
                section = "header"
                continue
            if not tokens and words[0] in SECTIONS and section == "header":
                section = words[0]
                yield section, words
                continue
            for word in words:
                tokens.append(word)
                if word == ";":
                    yield section, tokens
                    tokens = []
    if tokens and tokens != ["END", "DESIGN"]:
        raise SystemExit(f"FAIL {path}: unterminated statement: {' '.join(tokens[:12])}")


class Net:
    def __init__(self, tokens):
        self.name = plain(tokens[1])
        self.pins = []
        self.clauses = []
        self.shapes = []
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            self.pins.append(" ".join(plain(word) for word in tokens[position + 1:end]))
            position = end + 1
        clause = []
        for word in tokens[position:-1] + ["+"]:
            if word == "+" and clause:
                self.add_clause(clause)
                clause = []
            elif word != "+":
                clause.append(word)
        self.pins.sort()
        self.clauses.sort()
        self.shapes.sort()

    def add_clause(self, clause):
        if clause[0] not in WIRING:
            self.clauses.append(" ".join(clause))
            return
        element = []
        for word in clause[1:] + ["NEW"]:
            if word == "NEW":
                if element:
                    self.shapes.append(" ".join(element))
                element = []
            else:
                element.append(word)

    def same_wiring(self, other):
        return self.shapes == other.shapes and self.clauses == other.clauses


def def_contents(path):
    """statements outside the nets by kind, and the nets by name"""
    others = {}
    nets = {}
    for section, tokens in statements(path):
        if section == "NETS":
            if tokens[0] == "NETS":
                continue
            if tokens[0] != "-" or len(tokens) < 3:
                raise SystemExit(f"FAIL {path}: unparsed net statement: {' '.join(tokens[:12])}")
            net = Net(tokens)
            if net.name in nets:
                raise SystemExit(f"FAIL {path}: net {net.name} is written twice")
            nets[net.name] = net
            continue
        if section == "header":
            kind = HEADER_KINDS.get(tokens[0], "header")
        elif tokens[0] == section:
            kind = "header"
        else:
            kind = SECTIONS[section]
        others.setdefault(kind, []).append(" ".join(tokens))
    if not nets:
        raise SystemExit(f"FAIL {path}: no NETS section")
    return others, nets


def via_layers(def_path, lef_paths):
    """layers of every via that a net may name: the DEF's own and the technology's fixed ones"""
    layers = {}
    for section, tokens in statements(def_path):
        if section == "VIAS" and tokens[0] == "-":
            names = set()
            for index, word in enumerate(tokens):
                if word == "LAYERS":
                    names.update(tokens[index + 1:index + 4])
                elif word in ("RECT", "POLYGON") and index + 1 < len(tokens):
                    names.add(tokens[index + 1])
            layers[tokens[1]] = names
        elif section not in ("header", "VIAS"):
            break
    # LEF keywords are not case-sensitive
    for lef in lef_paths:
        current = None
        with open(lef, encoding="utf-8") as source:
            for line in source:
                words = line.split()
                keyword = words[0].upper() if words else ""
                if len(words) >= 2 and keyword == "VIA" and current is None:
                    current = words[1]
                    layers.setdefault(current, set())
                elif current and keyword == "LAYER" and len(words) >= 2:
                    layers[current].add(words[1])
                elif current and keyword == "END" and words[1:] == [current]:
                    current = None
    return layers


def shape_layers(shape, vias):
    """wire layer, vias and every layer of one wiring element; KeyError on an unknown word"""
    words = shape.split()
    layers = {words[0]}
    named = set()
    points = 0
    rect = False
    skip = False
    for word in words[1:]:
        if skip:
            skip = False
        elif word in WORDS_WITH_VALUE:
            skip = True
        elif word == "(":
            points += 1
        elif word == "RECT":
            rect = True
        elif word in WORDS or NUMBER.match(word):
            continue
        elif word in vias:
            named.add(word)
            layers.update(vias[word])
        else:
            raise KeyError(word)
    wires = {words[0]} if points - rect >= 2 or rect else set()
    return wires, named, layers


def layer_order(name):
    match = re.match(r"^(Top)?(Metal|Via)(\d)$", name)
    if not match:
        return (9, name)
    return (1 if match.group(1) else 0, int(match.group(3)), match.group(2) == "Via", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("patched", help="DEF of the patched layout")
    parser.add_argument("--touched", required=True, help="nets that the patch touches, one a line")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF with the fixed vias")
    parser.add_argument("--name", help="name in the verdict; the patched DEF's design by default")
    args = parser.parse_args()

    for path in [args.base, args.patched, args.touched] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL held wires: no file {path}")
            return 1
    with open(args.touched, encoding="utf-8") as source:
        touched = {plain(line.strip()) for line in source if line.strip()}
    if not touched:
        print(f"FAIL {args.touched}: no touched net")
        return 1
    base_others, base_nets = def_contents(args.base)
    patched_others, patched_nets = def_contents(args.patched)
    vias = via_layers(args.patched, args.lef)
    name = args.name or next((line.split()[1] for line in patched_others.get("header", []) if line.startswith("DESIGN ")), "?")
    faults = []

    # everything outside the nets
    same = []
    for kind in sorted(set(base_others) | set(patched_others)):
        before = sorted(base_others.get(kind, []))
        after = sorted(patched_others.get(kind, []))
        if before == after:
            same.append(f"{kind} ({len(before)})")
            continue
        lost = sorted(set(before) - set(after))
        gained = sorted(set(after) - set(before))
        example = (lost or gained or ["the same statements in other numbers"])[0]
        faults.append(f"{kind} differ: {len(lost)} statements of the base missing, {len(gained)} new, "
                      f"first: {example[:160]}")

    # nets
    rerouted = []
    unchanged_touched = []
    held = 0
    for net_name in sorted(set(base_nets) | set(patched_nets)):
        before = base_nets.get(net_name)
        after = patched_nets.get(net_name)
        if after is None:
            faults.append(f"net {net_name}: in the base but not in the patched layout")
            continue
        if before is None:
            if not net_name.startswith("eco_"):
                faults.append(f"net {net_name}: new, but not named eco_*")
            rerouted.append(("new", after, [], after.shapes))
            continue
        if net_name not in touched:
            if before.pins != after.pins:
                faults.append(f"net {net_name}: connections differ, and the patch does not touch it")
            if not before.same_wiring(after):
                lost = len(set(before.shapes) - set(after.shapes))
                gained = len(set(after.shapes) - set(before.shapes))
                faults.append(f"net {net_name}: wiring differs ({lost} shapes of the base missing, {gained} new), "
                              f"and the patch does not touch it")
            else:
                held += 1
            continue
        if before.same_wiring(after):
            unchanged_touched.append(net_name)
            continue
        removed = sorted(set(before.shapes) - set(after.shapes))
        added = sorted(set(after.shapes) - set(before.shapes))
        rerouted.append(("rerouted", after, removed, added))
    missing = sorted(touched - set(patched_nets))
    for net_name in missing:
        faults.append(f"net {net_name}: touched, but not in the patched layout")

    # layers of the new wiring, and of every shape that the patch added or removed
    lines = []
    all_layers = set()
    all_vias = set()
    unknown = set()
    for kind, net, removed, added in rerouted:
        wires = set()
        named = set()
        for shape in net.shapes:
            try:
                shape_wires, shape_vias, _ = shape_layers(shape, vias)
            except KeyError as word:
                if word.args[0] not in unknown:
                    faults.append(f"net {net.name}: unknown via or word {word.args[0]} in: {shape}")
                unknown.add(word.args[0])
                continue
            wires |= shape_wires
            named |= shape_vias
        changed = set()
        for shape in removed + added:
            try:
                changed |= shape_layers(shape, vias)[2]
            except KeyError:
                continue
        for layer in sorted(changed - set(ALLOWED_LAYERS), key=layer_order):
            faults.append(f"net {net.name}: wiring changed on {layer}, above Metal3")
        all_layers |= wires
        all_vias |= named
        counts = f"{len(added)}" if kind == "new" else f"{len(added)} new, {len(removed)} of the base removed"
        lines.append(f"  {kind} {net.name}: wires {' '.join(sorted(wires, key=layer_order)) or 'none'}, "
                     f"vias {' '.join(sorted(named)) or 'none'}; shapes {counts}")

    print(f"  identical: {', '.join(same)}")
    for line in lines:
        print(line)
    for net_name in unchanged_touched:
        print(f"  unchanged {net_name}: touched, wired as in the base")
    for fault in faults:
        print(f"FAIL {fault}")
    existing = sum(1 for kind, *_ in rerouted if kind == "rerouted")
    summary = (f"{len(rerouted)} nets rerouted ({existing} existing, {len(rerouted) - existing} new), wires on "
               f"{' '.join(sorted(all_layers, key=layer_order)) or 'no layer'}, vias {' '.join(sorted(all_vias)) or 'none'}, "
               f"{held} other nets as in the base")
    if faults:
        print(f"FAIL held wires {name}: {len(faults)} faults; {summary}")
        return 1
    print(f"PASS held wires {name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
