#!/usr/bin/env python3
"""Writes a copy of a strict antenna deck report with one Ant.b_Metal2 finding added (a 1 x 1 um
gate at the origin of the top cell, ratio 205), for the antenna comparison's failing case.

python3 tests/cases/gen_antenna_bad.py GOOD.lyrdb BAD.lyrdb
"""

import sys

import klayout.db as db
import klayout.rdb as rdb

RULE = "Ant.b_Metal2"
RATIO_TAG = "sum_m1_m2"
RATIO = 205.0


def main():
    source, target = sys.argv[1:3]
    database = rdb.ReportDatabase("")
    database.load(source)
    category = next((category for category in database.each_category() if category.name() == RULE), None)
    if category is None:
        sys.exit(f"{source}: no category {RULE}")
    cell = database.cell_by_qname(database.top_cell_name)
    if cell is None:
        cell = next(database.each_cell(), None)
    if cell is None:
        sys.exit(f"{source}: no cell")
    item = database.create_item(cell.rdb_id(), category.rdb_id())
    item.add_value(rdb.RdbItemValue(db.DPolygon(db.DBox(0, 0, 1, 1))))
    ratio = rdb.RdbItemValue(RATIO)
    ratio.tag_id = database.user_tag_id(RATIO_TAG)
    item.add_value(ratio)
    database.save(target)
    print(f"{target}: one {RULE} finding with ratio {RATIO:.0f} added to {source}")


if __name__ == "__main__":
    main()
