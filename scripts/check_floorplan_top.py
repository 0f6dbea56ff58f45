#!/usr/bin/env python3
"""Holds the top's placed DEF and the flow's settings to the floorplan of the implementation plan."""
import argparse
import os
import sys

from def_layout import ORIENTATIONS, LayoutError, box_of, edge_rows, read_def, read_lef_sizes, read_pads

# implementation plan, Pad ring and die, Core and Partition outline
DIE = (0.0, 0.0, 5280.0, 2510.0)
CORE = (380.0, 380.0, 4340.0, 2130.0)
PARTITION_MASTER = "electrode"
PARTITIONS = ["u_electrode0", "u_electrode1", "u_electrode2", "u_electrode3"]
PARTITION_SIZE = (900.0, 1436.4)
CHANNEL_LIMIT = 30.0
SITE = 0.48
ROW = 3.78
NORTH_STRIP = 268.48
SRAMS = {
    "gate table": "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "position sums": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "intensity sums": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}
PAD_PITCH = 80.0
GROUP_OFFSET = 90.0
# pads snap to the 1 um grid of the pad sites
GROUP_TOLERANCE = 0.5
CORE_CLK_TOLERANCE = PAD_PITCH / 2

# interface manual, Chip pins
PIN_EDGES = {"core_clk": "north", "turn_mark": "north", "rst_n": "west",
             "spi_sck": "west", "spi_csn": "west", "spi_mosi": "west", "spi_miso": "west",
             "test_mode": "east", "scan_en": "east"}
for k in range(4):
    PIN_EDGES["adc%d_dco" % k] = "south"
    PIN_EDGES.update({"adc%d_d[%d]" % (k, bit): "south" for bit in range(6)})
PIN_EDGES.update({"res_d[%d]" % bit: "south" for bit in range(8)})
PIN_EDGES.update({"res_clk": "south", "res_frame": "south"})
PIN_EDGES.update({"scan_in[%d]" % bit: "east" for bit in range(5)})
PIN_EDGES.update({"scan_out[%d]" % bit: "east" for bit in range(5)})

# implementation plan, Supply pads
SUPPLY_PAIRS = {"south": 3, "west": 3, "north": 3, "east": 1}


def board_order():
    order = []
    for k in range(4):
        order += ["IOVDD"] + ["adc%d_d[%d]" % (k, bit) for bit in (5, 4, 3)] + ["adc%d_dco" % k]
        order += ["adc%d_d[%d]" % (k, bit) for bit in (2, 1, 0)] + ["IOVSS"]
        if k < 3:
            order += ["VDD", "VSS"]
    order += ["IOVDD"] + ["res_d[%d]" % bit for bit in (7, 6, 5, 4)] + ["res_clk", "res_frame"]
    order += ["res_d[%d]" % bit for bit in (3, 2, 1, 0)] + ["IOVSS"]
    return order


class Report:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def rule(self, passed, text):
        self.count += 1
        self.failed += not passed
        print("%s %s" % ("PASS" if passed else "FAIL", text))


def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6


def check_settings(report, settings):
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    report.rule(die == list(DIE), "setting DIE_AREA: %s, the plan's %s" % (settings["DIE_AREA"], " ".join("%g" % v for v in DIE)))
    report.rule(core == list(CORE), "setting CORE_AREA: %s, the plan's %s" % (settings["CORE_AREA"], " ".join("%g" % v for v in CORE)))


def check_pads(report, pads, partitions):
    rows = edge_rows(pads)
    by_signal = {pad["signal"]: pad for pad in pads if pad["signal"] not in ("VDD", "VSS", "IOVDD", "IOVSS")}

    for signal in sorted(set(PIN_EDGES) | set(by_signal)):
        pad = by_signal.get(signal)
        if pad is None:
            report.rule(False, "edge %s: no pad" % signal)
        elif signal not in PIN_EDGES:
            report.rule(False, "edge %s: pad %s is on the %s edge, and the interface manual has no such pin" % (signal, pad["pad"], pad["edge"]))
        else:
            report.rule(pad["edge"] == PIN_EDGES[signal], "edge %s: pad %s is on the %s edge, the interface manual's %s" % (
                signal, pad["pad"], pad["edge"], PIN_EDGES[signal]))

    # south row in the board's order, supply pads included
    expected = board_order()
    actual = [pad["signal"] for pad in rows["south"]]
    wrong = [index for index in range(max(len(expected), len(actual)))
             if index >= len(expected) or index >= len(actual) or expected[index] != actual[index]]
    report.rule(not wrong, "south row order: %d pads, %d in the board's order of %d" % (len(actual), len(expected) - len(wrong), len(expected)))
    for index in wrong:
        report.rule(False, "south row place %d: %s, the board's order has %s" % (
            index + 1, actual[index] if index < len(actual) else "no pad", expected[index] if index < len(expected) else "no pad"))

    # each ADC group at the pad pitch and centred under its partition, then the result group
    for name in ["adc%d" % k for k in range(4)] + ["result"]:
        group = [pad for pad in rows["south"] if pad["group"] == name]
        if not group:
            report.rule(False, "group %s: no pads on the south edge" % name)
            continue
        steps = [second["along"] - first["along"] for first, second in zip(group, group[1:])]
        report.rule(len(group) in (9, 12) and all(abs(step - PAD_PITCH) < 1e-6 for step in steps),
                    "group %s: %d pads, steps %s um, the pitch %g um" % (
                        name, len(group), "/".join(sorted({"%g" % step for step in steps})) or "none", PAD_PITCH))
        if name == "result":
            continue
        partition = partitions.get("u_electrode" + name[3:])
        if partition is None:
            report.rule(False, "group %s: no partition u_electrode%s" % (name, name[3:]))
            continue
        offset = group[0]["along"] - PAD_PITCH / 2 - partition[0]
        report.rule(abs(offset - GROUP_OFFSET) <= GROUP_TOLERANCE, "group %s: west edge %.2f um east of u_electrode%s's, the plan's %g +- %g" % (
            name, offset, name[3:], GROUP_OFFSET, GROUP_TOLERANCE))

    core_clk = by_signal.get("core_clk")
    if core_clk:
        middle = (CORE[0] + CORE[2]) / 2
        report.rule(abs(core_clk["centre"][0] - middle) <= CORE_CLK_TOLERANCE, "place core_clk: centre x %.2f um, %.2f um from the core's middle, at most %g" % (
            core_clk["centre"][0], abs(core_clk["centre"][0] - middle), CORE_CLK_TOLERANCE))

    for edge, pairs in SUPPLY_PAIRS.items():
        vdd = sum(pad["signal"] == "VDD" for pad in rows[edge])
        vss = sum(pad["signal"] == "VSS" for pad in rows[edge])
        report.rule(vdd == pairs and vss == pairs, "supply pads %s: %d VDD and %d VSS, the plan's %d pair%s" % (edge, vdd, vss, pairs, "s" * (pairs != 1)))


def check_partitions(report, components, sizes):
    placed = {name: component for name, component in components.items() if component["master"] == PARTITION_MASTER}
    report.rule(sorted(placed) == PARTITIONS, "partitions: %s" % (" ".join(sorted(placed)) or "none"))
    size = sizes.get(PARTITION_MASTER)
    report.rule(size == PARTITION_SIZE, "partition outline %s: %s um, the plan's %.2f x %.2f" % (
        PARTITION_MASTER, "%.2f x %.2f" % size if size else "no LEF", *PARTITION_SIZE))
    boxes = {}
    for name in PARTITIONS:
        component = placed.get(name)
        if component is None or component["location"] is None:
            report.rule(False, "partition %s: not placed" % name)
            continue
        orient = component["location"][2]
        report.rule(orient == "N", "orientation %s: %s, the plan's R0 (ports north)" % (name, ORIENTATIONS[orient]))
        if size:
            boxes[name] = box_of(component, sizes)
    if len(boxes) != len(PARTITIONS):
        return {}

    first = boxes[PARTITIONS[0]]
    report.rule(0 <= first[0] - CORE[0] < SITE, "partition row %s: west edge %.2f um, within a site east of the core's %.2f" % (
        PARTITIONS[0], first[0], CORE[0]))
    for name in PARTITIONS:
        box = boxes[name]
        report.rule(0 <= box[1] - CORE[1] < ROW and box[1] == first[1],
                    "partition row %s: south edge %.2f um, within a row above the core's %.2f and level with %s" % (
                        name, box[1], CORE[1], PARTITIONS[0]))
        report.rule(inside(box, CORE), "core %s: %.2f %.2f %.2f %.2f um inside the core" % (name, *box))
    for west, east in zip(PARTITIONS, PARTITIONS[1:]):
        channel = boxes[east][0] - boxes[west][2]
        report.rule(0 < channel <= CHANNEL_LIMIT + 1e-6, "channel %s to %s: %.2f um, west to east, at most %g" % (
            west, east, channel, CHANNEL_LIMIT))
    return boxes


def check_srams(report, components, sizes, blocks):
    strip = (CORE[0], CORE[3] - NORTH_STRIP, CORE[2], CORE[3])
    macros = [component for component in components.values()
              if component["master"] in blocks and component["master"] != PARTITION_MASTER]
    for role, master in SRAMS.items():
        found = [component for component in macros if component["master"] == master]
        if len(found) != 1:
            report.rule(False, "SRAM %s: %d instances of %s" % (role, len(found), master))
            continue
        component = found[0]
        if component["location"] is None:
            report.rule(False, "SRAM %s: %s is not placed" % (role, component["name"]))
            continue
        orient = component["location"][2]
        report.rule(orient == "N", "orientation %s (%s): %s, the plan's R0 (pins south, facing the strip)" % (
            component["name"], role, ORIENTATIONS[orient]))
        box = box_of(component, sizes)
        report.rule(inside(box, strip), "region %s (%s): %.2f %.2f %.2f %.2f um within the north strip %.2f %.2f %.2f %.2f" % (
            component["name"], role, *box, *strip))
        report.rule(0 <= CORE[3] - box[3] < ROW, "region %s (%s): north edge %.2f um, within a row below the core's %.2f" % (
            component["name"], role, box[3], CORE[3]))
    count = len(macros) + sum(component["master"] == PARTITION_MASTER for component in components.values())
    report.rule(count == len(PARTITIONS) + len(SRAMS), "macros: %d block instances, the plan's %d partitions and %d SRAMs" % (
        count, len(PARTITIONS), len(SRAMS)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of bpm_chip")
    args = parser.parse_args()

    # settings as make exports them from the level's config.mk
    missing = [name for name in ("DIE_AREA", "CORE_AREA", "SC_LEF", "ADDITIONAL_LEFS") if not os.environ.get(name)]
    if missing:
        print("FAIL settings: %s not set" % " ".join(missing))
        return 1
    try:
        sizes, blocks = read_lef_sizes([os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split())
        layout = read_def(args.def_file)
        pads = read_pads(layout, sizes)
    except (LayoutError, OSError) as error:
        print("FAIL %s: %s" % (args.def_file, error))
        return 1

    report = Report()
    die = layout["die"]
    report.rule(tuple(die) == DIE, "die: %.2f x %.2f um, the plan's %.2f x %.2f" % (die[2] - die[0], die[3] - die[1], DIE[2], DIE[3]))
    check_settings(report, os.environ)
    unknown = sorted({component["master"] for component in layout["components"].values() if component["master"] not in sizes})
    report.rule(not unknown, "masters: %s" % ("every component's master has a LEF" if not unknown else "no LEF for " + " ".join(unknown)))
    boxes = check_partitions(report, layout["components"], sizes)
    check_pads(report, pads, boxes)
    check_srams(report, layout["components"], sizes, blocks)

    print("%s: %d pads, %d rules, %d failed" % (args.def_file, len(pads), report.count, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
