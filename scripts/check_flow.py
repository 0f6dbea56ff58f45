#!/usr/bin/env python3
"""Hold a level's flow results to the CI rules, less the items that signoff/pending lists."""
import argparse
import re
import sys
from pathlib import Path

KNOWN = {
    "setup_wns", "setup_tns", "hold_wns", "sdc_warnings", "sdc_warning", "unconstrained_endpoints",
    "unconstrained_endpoint", "check_setup", "illegal_macros", "illegal_macro_outside",
    "illegal_macro_not_fixed", "illegal_macro_overlap", "unconnected_supplies", "unconnected_supply_pin",
    "unrouted_nets", "unrouted_net",
}


def pending_items(path, level):
    items = {}
    if not path.exists():
        return items
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        prefix = f"flow-{level}:"
        if key.startswith(prefix):
            items[key[len(prefix):]] = reason.strip()
    return items


def read_report(path):
    figures = {}
    lists = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        if key not in KNOWN:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line}")
        if key.endswith(("_wns", "_tns")) or key in ("sdc_warnings", "unconstrained_endpoints", "illegal_macros",
                                                     "unconnected_supplies", "unrouted_nets"):
            try:
                figures[key] = float(value)
            except ValueError:
                raise SystemExit(f"FAIL {path}:{number}: no number in: {line}")
        else:
            lists.setdefault(key, []).append(value)
    return figures, lists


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

    needed = ["setup_wns", "setup_tns", "hold_wns", "sdc_warnings", "unconstrained_endpoints", "illegal_macros",
              "unconnected_supplies"]
    if args.stage == "route":
        needed.append("unrouted_nets")
    figures = {}
    lists = {}
    for entry in args.report:
        mode, _, path = entry.partition("=")
        path = Path(path)
        if not mode or not path.exists():
            print(f"FAIL flow-{args.level}: no report {entry}")
            return 1
        mode_figures, mode_lists = read_report(path)
        missing = [key for key in needed if key not in mode_figures]
        if missing:
            print(f"FAIL flow-{args.level}: {path} lacks {', '.join(missing)}")
            return 1
        for key, value in mode_figures.items():
            if key.endswith(("_wns", "_tns")):
                figures[key] = min(value, figures.get(key, value))
            else:
                figures[key] = figures.get(key, 0.0) + value
            figures[f"{mode}.{key}"] = value
        for key, values in mode_lists.items():
            lists.setdefault(key, []).extend(f"{mode}: {value}" for value in values)
    misses = {
        "setup": figures["setup_wns"] < 0.0,
        "hold": figures["hold_wns"] < 0.0,
        "sdc": figures["sdc_warnings"] > 0,
        "unconstrained": figures["unconstrained_endpoints"] > 0 or bool(lists.get("check_setup")),
        "macros": figures["illegal_macros"] > 0,
        "supplies": figures["unconnected_supplies"] > 0,
    }
    if args.stage == "route":
        misses["unrouted"] = figures["unrouted_nets"] > 0
        if args.drc is None or not args.drc.exists():
            print(f"FAIL flow-{args.level}: no router violation report")
            return 1
        figures["router_violations"] = router_violations(args.drc)
        misses["drc"] = figures["router_violations"] > 0

    listed = pending_items(args.pending, args.level)
    failed = 0
    for item, missed in misses.items():
        if missed and item in listed:
            print(f"pending flow-{args.level}:{item}: {listed[item]}")
        elif missed:
            print(f"FAIL flow-{args.level}:{item}")
            failed += 1
        elif item in listed:
            print(f"FAIL flow-{args.level}:{item} passes but signoff/pending still lists it")
            failed += 1
    for key, values in lists.items():
        for value in values[:10]:
            print(f"  {key} {value}")
    print(" ".join(f"{key}={value:g}" for key, value in sorted(figures.items())))
    print(f"flow-{args.level} {args.stage}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
