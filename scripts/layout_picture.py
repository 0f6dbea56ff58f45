#!/usr/bin/env python3
"""Renders a level's GDS to a PNG with the kit's layer colours."""
import argparse
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay


# one bold outline around each group, on a layer of its own drawn last
# Groups with a used spare are outlined in blue, and each used spare is filled in blue.
def outline_spares(view, layout, report, margin):
    groups = {}
    used_groups = set()
    used_cells = []
    with open(report, newline="", encoding="utf-8") as file:
        for row in csv.DictReader(file):
            if row.get("state") not in ("used", "free"):
                sys.exit("%s: spare %s has no state used or free" % (report, row.get("name")))
            cell = layout.cell_by_name(row["master"])
            if cell is None:
                sys.exit("%s: no cell %s in the GDS" % (report, row["master"]))
            size = layout.cell(cell).dbbox()
            x, y = float(row["x_um"]), float(row["y_um"])
            box = db.DBox(x, y, x + size.width(), y + size.height())
            groups[row["group"]] = groups.get(row["group"], db.DBox()) + box
            if row["state"] == "used":
                used_groups.add(row["group"])
                used_cells.append(box)
    if not groups:
        sys.exit("%s: no spare cells" % report)

    top = view.cellview(0).cell
    free_layer = layout.layer(db.LayerInfo(1000, 0, "spare groups"))
    used_layer = layout.layer(db.LayerInfo(1001, 0, "groups with used spares"))
    cell_layer = layout.layer(db.LayerInfo(1002, 0, "used spares"))
    for group, box in groups.items():
        layer = used_layer if group in used_groups else free_layer
        top.shapes(layer).insert(box.enlarged(margin, margin))
    for box in used_cells:
        top.shapes(cell_layer).insert(box)

    # outlines as a frame alone; the used cells solid
    for source, name, color, pattern in (("1000/0@1", "spare groups", 0x000000, 1),
                                         ("1001/0@1", "groups with used spares", 0x0030ff, 1),
                                         ("1002/0@1", "used spares", 0x0030ff, 0)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.name = name
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = pattern
        node.width = 4
        view.insert_layer(view.end_layers(), node)
    print("outlined %d spare groups from %s, %d of them with %d used spares"
          % (len(groups), report, len(used_groups), len(used_cells)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--hide", default="", help="layer/datatype pairs left out, e.g. 8/22,10/22")
    parser.add_argument("--spares", help="spare cell report (name, role, master, group, x_um, y_um, state); each group is outlined and each used spare filled")
    parser.add_argument("--spare-margin", type=float, default=6.0, help="um between a group and its outline")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um: the part of the top cell to draw, else all of it")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit("no GDS at %s" % args.gds)
    if not os.path.isfile(args.layers):
        sys.exit("no layer properties at %s" % args.layers)

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    view.load_layer_props(args.layers)
    view.max_hier()

    # fill shapes hide the wiring, so their datatypes can be left out
    hidden = {tuple(int(x) for x in pair.split("/")) for pair in args.hide.split(",") if pair}
    layout = view.cellview(0).layout()
    for node in view.each_layer():
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        if info is not None and (info.layer, info.datatype) in hidden:
            node.visible = False

    if args.spares:
        outline_spares(view, layout, args.spares, args.spare_margin)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    box = view.cellview(0).cell.dbbox()
    if args.window:
        try:
            box = db.DBox(*(float(value) for value in args.window.split(",")))
        except (TypeError, ValueError):
            sys.exit("window not understood: %s" % args.window)
        if box.empty() or box.width() <= 0 or box.height() <= 0:
            sys.exit("window is empty: %s" % args.window)
    height = max(1, int(args.width * box.height() / box.width()))
    view.resize(args.width, height)
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        sys.exit("no picture written")
    print("wrote %s (%d x %d)" % (args.png, args.width, height))


if __name__ == "__main__":
    main()
