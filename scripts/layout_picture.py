#!/usr/bin/env python3
"""Renders a level's GDS to a PNG with the kit's layer colours."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--hide", default="", help="layer/datatype pairs left out, e.g. 8/22,10/22")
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
