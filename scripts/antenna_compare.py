#!/usr/bin/env python3
"""Findings of two reports of the strict antenna deck, base and patched, and the findings that
only the patched one has.

python3 scripts/antenna_compare.py BASE.lyrdb NEW.lyrdb

A finding is its rule and the gate shapes it marks. One that the base lacks fails, and so does
a base finding whose ratio rose. A ratio up to 220 against the limit of 200 may stand in the base
(sign-off notes, section ihp-sg13g2), and every finding is listed either way.
"""

import os
import re
import sys

import klayout.rdb as rdb

MAY_STAND = 220.0
ROUNDING = 0.01


def ratio_tag(rule):
    """Property that holds a rule's ratio: m1_ratio for Metal1, sum_m1_m3 for Metal3 and so on."""
    match = re.fullmatch(r"Ant\.[be]_(Metal|TopMetal)(\d)", rule)
    if match:
        short = ("m" if match.group(1) == "Metal" else "tm") + match.group(2)
        return "m1_ratio" if short == "m1" else f"sum_m1_{short}"
    match = re.fullmatch(r"Ant\.[df]_(Via|TopVia)(\d)", rule)
    if match:
        short = ("v" if match.group(1) == "Via" else "tv") + match.group(2)
        return "sum_v1" if short == "v1" else f"sum_v1_{short}"
    return None


def findings(path):
    if not os.path.isfile(path):
        sys.exit(f"antenna-strict: FAIL no report {path}")
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        sys.exit(f"antenna-strict: FAIL {path} cannot be read: {error}")
    categories = {category.rdb_id(): category.path() for category in iterate_categories(database)}
    if not categories:
        sys.exit(f"antenna-strict: FAIL {path} holds no rule; the deck did not finish")
    found = {}
    for item in database.each_item():
        rule = categories.get(item.category_id())
        if rule is None:
            sys.exit(f"antenna-strict: FAIL {path}: an item of an unknown category {item.category_id()}")
        rule = rule.strip("'")
        shapes, numbers = [], {}
        for value in item.each_value():
            tag = database.tag_name(value.tag_id) if value.tag_id else ""
            if value.is_float():
                numbers[tag] = value.float()
            elif value.is_string():
                try:
                    numbers[tag] = float(value.string())
                except ValueError:
                    pass
            elif value.is_polygon() or value.is_box() or value.is_edge() or value.is_edge_pair() or value.is_path():
                shapes.append(value.to_s())
            else:
                sys.exit(f"antenna-strict: FAIL {path}: {rule}: a value that is not read: {value.to_s()}")
        if not shapes:
            sys.exit(f"antenna-strict: FAIL {path}: {rule}: a finding without a location")
        tag = ratio_tag(rule)
        if tag in numbers:
            ratio = numbers[tag]
        elif len(numbers) == 1:
            ratio = next(iter(numbers.values()))
        else:
            ratio = None
        key = (rule, tuple(sorted(shapes)))
        found[key] = ratio
    return found, sorted(set(categories.values()))


def iterate_categories(database):
    pending = list(database.each_category())
    while pending:
        category = pending.pop()
        yield category
        pending.extend(category.each_sub_category())


def location(shapes):
    first = shapes[0]
    text = first if len(first) <= 60 else first[:57] + "..."
    return text + (f" and {len(shapes) - 1} more" if len(shapes) > 1 else "")


def describe(rule, shapes, ratio):
    if ratio is None:
        shown = "no ratio"
    else:
        shown = f"ratio {ratio:.2f} ({'within' if ratio <= MAY_STAND else 'over'} {MAY_STAND:.0f})"
    return f"{rule:<16} {shown} at {location(shapes)}"


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_compare.py BASE.lyrdb NEW.lyrdb")
    base_path, new_path = sys.argv[1:3]
    base, base_rules = findings(base_path)
    new, new_rules = findings(new_path)
    if base_rules != new_rules:
        sys.exit(f"antenna-strict: FAIL the reports hold different rules: {' '.join(sorted(set(base_rules) ^ set(new_rules)))}")
    print(f"base {base_path}: {plural(len(base), 'finding')} in {len(base_rules)} rules")
    for (rule, shapes), ratio in sorted(base.items()):
        print("  " + describe(rule, shapes, ratio))
    print(f"new  {new_path}: {plural(len(new), 'finding')}")

    added = []
    for (rule, shapes), ratio in sorted(new.items()):
        line = describe(rule, shapes, ratio)
        if (rule, shapes) not in base:
            added.append(line)
            print("  " + line + ", not in the base")
            continue
        before = base[(rule, shapes)]
        if ratio is not None and before is not None and ratio > before + ROUNDING:
            added.append(line)
            print("  " + line + f", rose from {before:.2f}")
            continue
        print("  " + line + ", as in the base")
    gone = [key for key in base if key not in new]
    for rule, shapes in sorted(gone):
        print("  " + describe(rule, shapes, base[(rule, shapes)]) + ", only in the base")

    if added:
        print(f"antenna-strict: FAIL {plural(len(added), 'finding')} that the base lacks")
        return 1
    print(f"antenna-strict: PASS no finding that the base lacks ({plural(len(new), 'finding')}, {len(gone)} of the base's gone)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
