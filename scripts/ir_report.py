#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT = 3.0
RAILS = ("VDD", "VSS")


def from_signoff(path):
    """ir_drop_pct figures of a sign-off report, by rail where the key names one."""
    found = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key.startswith("ir_drop_pct") and isinstance(value, (int, float)):
                    rail = key[len("ir_drop_pct"):].strip("_:/").upper()
                    found[rail or "ALL"] = max(found.get(rail or "ALL", 0.0), float(value))
                else:
                    walk(value)
        elif isinstance(node, list):
            for item in node:
                walk(item)

    walk(json.loads(path.read_text()))
    if not found:
        return None
    return {rail: found.get(rail, found.get("ALL")) for rail in RAILS if rail in found or "ALL" in found}


def from_log(path):
    drops = {}
    net = None
    for line in path.read_text().splitlines():
        match = re.match(r"Net\s*:\s*(\S+)", line)
        if match:
            net = match.group(1)
        match = re.match(r"Percentage drop\s*:\s*([-0-9.eE+]+)\s*%", line)
        if match and net:
            drops[net] = float(match.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=FILE, a sign-off report.json or the log of an own analysis")
    args = parser.parse_args()

    totals = {rail: 0.0 for rail in RAILS}
    failed = False
    for entry in args.level:
        name, _, file = entry.partition("=")
        path = Path(file)
        if not path.exists():
            print(f"FAIL IR drop {name}: {path} is missing")
            sys.exit(1)
        drops = from_signoff(path) if path.suffix == ".json" else from_log(path)
        missing = [rail for rail in RAILS if not drops or rail not in drops]
        if missing:
            print(f"FAIL IR drop {name}: no figure for {', '.join(missing)} in {path}")
            sys.exit(1)
        for rail in RAILS:
            totals[rail] += drops[rail]
        print(f"IR drop {name} ({path.name}): " + ", ".join(f"{rail} {drops[rail]:.2f}%" for rail in RAILS))
    for rail in RAILS:
        ok = totals[rail] <= LIMIT
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} IR drop {rail} over the levels: {totals[rail]:.2f}% (limit {LIMIT}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
