#!/usr/bin/env python3
"""Hold a level's flow results to the CI rules, less what signoff/pending excuses.

A row flow-LEVEL:CHECK excuses a whole check. An object of the timer's setup check needs a row
flow-LEVEL:KIND:OBJECT (* matches any text) followed by its modes, such as shift,capture.
"""
import argparse
import re
import sys
from pathlib import Path

FIGURES = {
    "setup_wns", "setup_tns", "hold_wns", "sdc_warnings", "check_setup_items", "illegal_macros",
    "unconnected_supplies", "unrouted_nets",
}
LISTS = {
    "sdc_warning", "illegal_macro_outside", "illegal_macro_not_fixed", "illegal_macro_overlap",
    "unconnected_supply_pin", "unrouted_net",
}
SETUP_KINDS = {
    "unconstrained_endpoint", "unclocked_register", "multiple_clocks", "loop", "generated_clock",
    "check_setup_warning",
}
WHOLE_CHECKS = {"setup", "hold", "sdc", "macros", "supplies", "unrouted", "drc"}


def glob_pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


class Row:
    def __init__(self, check, pattern, modes, reason):
        self.check = check
        self.pattern = pattern
        self.modes = modes
        self.reason = reason
        self.matched = {mode: [] for mode in modes or []}

    def key(self, level):
        if self.pattern is None:
            return f"flow-{level}:{self.check}"
        return f"flow-{level}:{self.check}:{self.pattern}"

    def covers(self, mode, kind, name):
        return (self.pattern is not None and kind == self.check and mode in self.modes
                and glob_pattern(self.pattern).fullmatch(name) is not None)


def pending_rows(path, level, modes):
    rows = []
    errors = []
    if not path.exists():
        return rows, errors
    prefix = f"flow-{level}:"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#") or not fields[0].startswith(prefix):
            continue
        key = fields[0]
        rest = fields[1] if len(fields) > 1 else ""
        parts = key.split(":")
        where = f"{path}:{number}"
        if len(parts) == 2 and parts[1] in WHOLE_CHECKS:
            if not rest.strip():
                errors.append(f"{where}: {key} gives no reason")
            rows.append(Row(parts[1], None, None, rest.strip()))
        elif len(parts) == 3 and parts[1] in SETUP_KINDS and parts[2]:
            row_fields = rest.split(None, 1)
            row_modes = row_fields[0].split(",") if row_fields else []
            reason = row_fields[1] if len(row_fields) > 1 else ""
            unknown = [mode for mode in row_modes if mode not in modes]
            if not row_modes or unknown:
                errors.append(f"{where}: {key} must list its modes from {','.join(modes)} before the reason")
            elif not reason.strip():
                errors.append(f"{where}: {key} gives no reason")
            else:
                rows.append(Row(parts[1], parts[2], row_modes, reason.strip()))
        elif len(parts) == 2 and parts[1] == "unconstrained":
            errors.append(f"{where}: {key} excuses every object of the setup check; name each as "
                          f"{prefix}KIND:OBJECT with its modes")
        else:
            errors.append(f"{where}: {key} is no check of the flow")
    return rows, errors


def read_report(path):
    figures = {}
    lists = {}
    objects = []
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        where = f"{path}:{number}"
        if key in FIGURES:
            try:
                figures[key] = float(value)
            except ValueError:
                raise SystemExit(f"FAIL {where}: no number in: {line}")
        elif key in LISTS:
            lists.setdefault(key, []).append(value)
        elif key in SETUP_KINDS or key == "check_setup_unparsed":
            objects.append((key, value))
        elif key == "check_setup_count":
            kind, _, count = value.partition(" ")
            if kind not in SETUP_KINDS or not count.isdigit():
                raise SystemExit(f"FAIL {where}: unparsed line: {line}")
            counts[kind] = counts.get(kind, 0) + int(count)
        else:
            raise SystemExit(f"FAIL {where}: unparsed line: {line}")
    return figures, lists, objects, counts


def router_violations(path):
    text = path.read_text()
    return len(re.findall(r"^violation type", text, flags=re.MULTILINE | re.IGNORECASE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, choices=["place", "route"])
    parser.add_argument("--report", required=True, action="append", help="MODE=PATH, once for each mode")
    parser.add_argument("--drc", type=Path, help="the router's violation report, after detailed routing")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    name = f"flow-{args.level}"

    needed = ["setup_wns", "setup_tns", "hold_wns", "sdc_warnings", "check_setup_items", "illegal_macros",
              "unconnected_supplies"]
    if args.stage == "route":
        needed.append("unrouted_nets")
    figures = {}
    lists = {}
    objects = {}
    for entry in args.report:
        mode, _, path = entry.partition("=")
        path = Path(path)
        if not mode or not path.exists():
            print(f"FAIL {name}: no report {entry}")
            return 1
        mode_figures, mode_lists, mode_objects, counts = read_report(path)
        missing = [key for key in needed if key not in mode_figures]
        if missing:
            print(f"FAIL {name}: {path} lacks {', '.join(missing)}")
            return 1

        # the objects must add up to the headings and the total
        if mode_figures["check_setup_items"] != len(mode_objects):
            print(f"FAIL {name}: {path} lists {len(mode_objects)} objects of the setup check "
                  f"but counts {mode_figures['check_setup_items']:g}")
            return 1
        for kind in sorted(set(counts) | {kind for kind, _ in mode_objects}):
            if kind in ("check_setup_warning", "check_setup_unparsed"):
                continue
            listed = sum(1 for other, _ in mode_objects if other == kind)
            if listed != counts.get(kind, 0):
                print(f"FAIL {name}: {path} lists {listed} of {counts.get(kind, 0)} {kind} objects")
                return 1

        for key, value in mode_figures.items():
            if key.endswith(("_wns", "_tns")):
                figures[key] = min(value, figures.get(key, value))
            else:
                figures[key] = figures.get(key, 0.0) + value
            figures[f"{mode}.{key}"] = value
        for key, values in mode_lists.items():
            lists.setdefault(key, []).extend(f"{mode}: {value}" for value in values)
        objects[mode] = mode_objects
    misses = {
        "setup": figures["setup_wns"] < 0.0,
        "hold": figures["hold_wns"] < 0.0,
        "sdc": figures["sdc_warnings"] > 0,
        "macros": figures["illegal_macros"] > 0,
        "supplies": figures["unconnected_supplies"] > 0,
    }
    if args.stage == "route":
        misses["unrouted"] = figures["unrouted_nets"] > 0
        if args.drc is None or not args.drc.exists():
            print(f"FAIL {name}: no router violation report")
            return 1
        figures["router_violations"] = router_violations(args.drc)
        misses["drc"] = figures["router_violations"] > 0

    rows, errors = pending_rows(args.pending, args.level, list(objects))
    failed = 0
    for error in errors:
        print(f"FAIL {error}")
        failed += 1

    # whole checks
    whole = {row.check: row for row in rows if row.pattern is None}
    for check, missed in misses.items():
        if missed and check in whole:
            print(f"pending {name}:{check}: {whole[check].reason}")
        elif missed:
            print(f"FAIL {name}:{check}")
            failed += 1
        elif check in whole:
            print(f"FAIL {name}:{check} passes but signoff/pending still lists it")
            failed += 1

    # objects of the setup check, one by one
    named = [row for row in rows if row.pattern is not None]
    for mode, mode_objects in objects.items():
        for kind, value in mode_objects:
            if kind == "check_setup_unparsed":
                print(f"FAIL {name}: unparsed line of the setup check in {mode}: {value}")
                failed += 1
                continue
            covering = [row for row in named if row.covers(mode, kind, value)]
            for row in covering:
                row.matched[mode].append(value)
            if not covering:
                print(f"FAIL {name}:{kind}:{value} in {mode}")
                failed += 1
    for row in named:
        for mode, values in row.matched.items():
            if not values:
                print(f"FAIL {row.key(args.level)} in {mode} passes but signoff/pending still lists it")
                failed += 1
        excused = [f"{mode} {value}" for mode, values in row.matched.items() for value in values]
        if excused:
            print(f"pending {row.key(args.level)} in {','.join(row.modes)}: {row.reason}")
            for line in excused:
                print(f"  {line}")

    for key, values in lists.items():
        for value in values[:10]:
            print(f"  {key} {value}")
    print(" ".join(f"{key}={value:g}" for key, value in sorted(figures.items())))
    print(f"{name} {args.stage}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
