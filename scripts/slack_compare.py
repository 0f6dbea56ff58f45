#!/usr/bin/env python3
"""Compares the slack items of two sign-off reports, item by item, and lists those that fell."""
import argparse
import json
import re
import sys

SLACK = re.compile(r"^(-?\d+(?:\.\d+)?) ns")


def items(path):
    with open(path) as f:
        report = json.load(f)
    try:
        entries = report["checks"]["slack"]["items"]
    except KeyError:
        raise SystemExit(f"FAIL {path}: no slack check in the report")
    slacks = {}
    for entry in entries:
        match = SLACK.match(entry["text"])
        if not match:
            raise SystemExit(f"FAIL {path}: unparsed slack item {entry['name']}: {entry['text']}")
        slacks[entry["name"]] = (float(match.group(1)), entry["text"])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--setup-fall", type=float, default=0.05, help="setup fall in ns that must be explained")
    parser.add_argument("--hold-floor", type=float, default=0.05, help="least hold slack in ns")
    args = parser.parse_args()

    before, after = items(args.before), items(args.after)
    faults = [f"item {name} is in one report only" for name in sorted(set(before) ^ set(after))]
    changes = sorted((after[name][0] - before[name][0], name) for name in set(before) & set(after))
    for change, name in changes[:5]:
        print(f"{name}: {before[name][0]:.4f} -> {after[name][0]:.4f} ns ({change:+.4f})")
    for change, name in changes:
        if name.startswith("setup/") and change < -args.setup_fall:
            faults.append(f"{name} fell by {-change:.3f} ns: {after[name][1]}")
        if name.startswith("hold/") and after[name][0] < args.hold_floor:
            faults.append(f"{name} holds {after[name][0]:.3f} ns, under {args.hold_floor} ns")
    for fault in faults:
        print(f"FAIL {fault}")
    largest = max((abs(change) for change, _ in changes), default=0.0)
    print(f"{len(changes)} items compared, largest change {largest:.4f} ns, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
