"""Strict reading of a DEF and the pad ring of bpm_chip, for the top's own checks and tables."""

import re

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "FIRM", "UNPLACED", "WEIGHT", "REGION", "HALO",
                  "ROUTEHALO", "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT"}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
PAD_PREFIX = "sg13g2_IOPad"
BOND_PREFIX = "IO_BOND_"

# edges in the order of the tables, each with the axis along it
EDGES = [("south", 0), ("east", 1), ("north", 0), ("west", 1)]


class LayoutError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def section(text, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not match:
        raise LayoutError("no %s section" % name)
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        raise LayoutError("%s declares %s statements, %d read" % (name, match.group(1), len(statements)))
    for statement in statements:
        if not statement.startswith("- "):
            raise LayoutError("%s statement not understood: %s" % (name, statement[:120]))
    return statements


def parse_component(statement, units):
    words = statement.split()
    if len(words) < 3:
        raise LayoutError("component not understood: %s" % statement[:120])
    keys = re.findall(r"\+ (\S+)", statement)
    unknown = [key for key in keys if key not in COMPONENT_KEYS]
    if unknown:
        raise LayoutError("component %s has %s, which is not understood" % (words[1], unknown[0]))
    place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    location = None
    if place:
        if place.group(4) not in ORIENTATIONS:
            raise LayoutError("component %s has orientation %s" % (words[1], place.group(4)))
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
    elif "UNPLACED" not in keys:
        raise LayoutError("component %s has no placement" % words[1])
    return {"name": words[1], "master": words[2], "location": location}


def parse_connections(statement, kind):
    head = re.split(r"\s\+\s", statement, 1)[0].split(None, 2)
    name = head[1]
    rest = " ".join(head[2].split()) if len(head) > 2 else ""
    connections = re.findall(r"\( (\S+) (\S+) \)", rest)
    if re.sub(r"\( \S+ \S+ \)", "", rest).strip():
        raise LayoutError("%s %s: connections not understood" % (kind, name))
    return name, connections


def read_def(path):
    """Return the layout of a DEF, raising LayoutError at the first thing it cannot read."""
    with open(path) as handle:
        text = re.sub(r"(?m)^#.*\n", "", handle.read())
    text = re.sub(r"[ \t]*\n[ \t]*", "\n", text)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise LayoutError("no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise LayoutError("no rectangular DIEAREA")

    components = {}
    for statement in section(text, "COMPONENTS"):
        component = parse_component(" ".join(statement.split()), units)
        components[component["name"]] = component

    pins = {}
    for statement in section(text, "PINS"):
        statement = " ".join(statement.split())
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise LayoutError("pin not understood: %s" % statement[:120])
        pins[match.group(1)] = match.group(2)

    # pin of a component to its net, from the regular and the special nets
    net_of = {}
    net_pins = {}
    for kind in ("SPECIALNETS", "NETS"):
        for statement in section(text, kind):
            name, connections = parse_connections(statement, kind)
            for instance, pin in connections:
                if instance == "PIN":
                    net_pins.setdefault(name, []).append(pin)
                elif instance != "*":
                    net_of[(instance, pin)] = name

    return {
        "units": units,
        "die": [int(value) / units for value in die.groups()],
        "components": components,
        "pins": pins,
        "net_of": net_of,
        "net_pins": net_pins,
    }


def box_of(component, sizes):
    if component["master"] not in sizes:
        raise LayoutError("no LEF size for %s" % component["master"])
    x, y, orient = component["location"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def edge_of(centre, die):
    distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                 "south": centre[1] - die[1], "north": die[3] - centre[1]}
    return min(distances, key=distances.get)


def read_pads(layout, sizes):
    """Pads of the ring with their net, edge, centre, order along the edge and I/O supply group."""
    pads = []
    for component in layout["components"].values():
        if not component["master"].startswith(PAD_PREFIX):
            continue
        if component["location"] is None:
            raise LayoutError("pad %s is not placed" % component["name"])
        box = box_of(component, sizes)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if component["master"] in SUPPLY_PADS:
            net = layout["net_of"].get((BOND_PREFIX + component["name"], "pad"))
            if net != SUPPLY_PADS[component["master"]]:
                raise LayoutError("the bond pad of %s is on %s, not on %s" % (component["name"], net, SUPPLY_PADS[component["master"]]))
            signal = net
        else:
            net = layout["net_of"].get((component["name"], "pad"))
            ports = layout["net_pins"].get(net, [])
            if len(ports) != 1:
                raise LayoutError("pad %s reaches %d ports" % (component["name"], len(ports)))
            signal = ports[0]
        pads.append({"pad": component["name"], "cell": component["master"], "signal": signal,
                     "centre": centre, "edge": edge_of(centre, layout["die"])})
    if not pads:
        raise LayoutError("no pads")

    for edge, axis in EDGES:
        row = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["centre"][axis])
        for order, pad in enumerate(row, start=1):
            pad["order"] = order
            pad["along"] = pad["centre"][axis]
    assign_groups(pads)
    return pads


def assign_groups(pads):
    # An IOVDD pad and the IOVSS pad of the same name's suffix on one edge make a group.
    # A signal pad belongs to the group on its edge whose span is nearest to it, and the
    # core supply pads to none.
    groups = {}
    for pad in pads:
        if pad["signal"] in ("IOVDD", "IOVSS"):
            suffix = pad["pad"].split("_", 2)[-1]
            groups.setdefault(suffix, {})[pad["signal"]] = pad
    spans = {}
    for name, pair in sorted(groups.items()):
        if len(pair) != 2 or pair["IOVDD"]["edge"] != pair["IOVSS"]["edge"]:
            raise LayoutError("I/O supply group %s has no IOVDD and IOVSS pair on one edge" % name)
        ends = sorted((pair["IOVDD"]["along"], pair["IOVSS"]["along"]))
        spans[name] = (pair["IOVDD"]["edge"], ends)
    for pad in pads:
        if pad["signal"] in ("VDD", "VSS"):
            pad["group"] = "core"
            continue
        distances = {name: max(ends[0] - pad["along"], pad["along"] - ends[1], 0.0)
                     for name, (edge, ends) in spans.items() if edge == pad["edge"]}
        if not distances:
            raise LayoutError("pad %s has no I/O supply group on the %s edge" % (pad["pad"], pad["edge"]))
        pad["group"] = min(sorted(distances), key=distances.get)


def edge_rows(pads):
    rows = {edge: [] for edge, _ in EDGES}
    for pad in sorted(pads, key=lambda pad: pad["order"]):
        rows[pad["edge"]].append(pad)
    return rows
