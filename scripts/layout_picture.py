#!/usr/bin/env python3
"""Renders a level's GDS to a PNG with the kit's layer colours."""
import argparse
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay


# one bold outline around each group, on a layer of its own drawn last
def outline_spares(view, layout, report, margin):
    groups = {}
    with open(report, newline="", encoding="utf-8") as file:
        for row in csv.DictReader(file):
            cell = layout.cell_by_name(row["master"])
            if cell is None:
                sys.exit("%s: no cell %s in the GDS" % (report, row["master"]))
            size = layout.cell(cell).dbbox()
            x, y = float(row["x_um"]), float(row["y_um"])
            box = db.DBox(x, y, x + size.width(), y + size.height())
            groups[row["group"]] = groups.get(row["group"], db.DBox()) + box
    if not groups:
        sys.exit("%s: no spare cells" % report)

    top = view.cellview(0).cell
    layer = layout.layer(db.LayerInfo(1000, 0, "spare groups"))
    for box in groups.values():
        top.shapes(layer).insert(box.enlarged(margin, margin))
    node = lay.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.name = "spare groups"
    node.frame_color = 0x000000
    node.fill_color = 0x000000
    node.dither_pattern = 1
    node.width = 4
    view.insert_layer(view.end_layers(), node)
    print("outlined %d spare groups from %s" % (len(groups), report))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--hide", default="", help="layer/datatype pairs left out, e.g. 8/22,10/22")
    parser.add_argument("--spares", help="spare cell report (name, role, master, group, x_um, y_um); each group is outlined")
    parser.add_argument("--spare-margin", type=float, default=6.0, help="um between a group and its outline")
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
    height = max(1, int(args.width * box.height() / box.width()))
    view.resize(args.width, height)
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        sys.exit("no picture written")
    print("wrote %s (%d x %d)" % (args.png, args.width, height))


if __name__ == "__main__":
    main()
