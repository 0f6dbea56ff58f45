#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
SUPPLY = 1.2
# the specification's shares of the 3% budget
LIMITS = {"partition": 1.0, "top": 2.0, "total": 3.0}


class Missing(Exception):
    pass


def partition_drops(path):
    """Worst drop of each rail of the partition, from a sign-off report or an own analysis."""
    if not path.exists():
        raise Missing(f"{path} is missing")
    drops = {}
    if path.suffix == ".json":
        report = json.loads(path.read_text())
        for item in report.get("checks", {}).get("ir", {}).get("items", []):
            match = re.match(r"drop/(\w+)$", item.get("name", ""))
            value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if match and value:
                drops[match.group(1)] = float(value.group(1))
        figure = report.get("figures", {}).get("ir_drop_pct")
        if isinstance(figure, dict):
            figure = figure.get("value")
        for rail in RAILS:
            if rail not in drops and isinstance(figure, (int, float)):
                drops[rail] = float(figure)
    else:
        net = None
        for line in path.read_text().splitlines():
            match = re.match(r"Net\s*:\s*(\S+)", line)
            if match:
                net = match.group(1)
            match = re.match(r"Percentage drop\s*:\s*([-0-9.eE+]+)\s*%", line)
            if match and net:
                drops[net] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Missing(f"no figure for {', '.join(missing)} in {path}")
    return drops


def top_voltages(folder, rail):
    path = folder / f"{rail}.voltage.csv"
    if not path.exists():
        raise Missing(f"{path} is missing")
    rows = []
    with path.open() as source:
        for number, row in enumerate(csv.DictReader(source), 2):
            try:
                rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                raise Missing(f"{path}:{number}: unreadable row")
    if not rows:
        raise Missing(f"{path} has no node")
    return rows


def drop_pct(rail, volts):
    return 100.0 * ((SUPPLY - volts) if rail == "VDD" else volts) / SUPPLY


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="NAME=FILE, a sign-off report.json or an own analysis log")
    parser.add_argument("--top", required=True, help="NAME=FOLDER with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--instances", default="u_electrode*", help="the partition's instances at the top")
    args = parser.parse_args()

    name, _, file = args.partition.partition("=")
    top_name, _, folder = args.top.partition("=")
    results = []
    try:
        partition = partition_drops(Path(file))
        print(f"IR drop {name} ({file}): " + ", ".join(f"{rail} {partition[rail]:.2f}%" for rail in RAILS))
        for rail in RAILS:
            rows = top_voltages(Path(folder), rail)
            worst = max(rows, key=lambda row: drop_pct(rail, row[3]))
            top_worst = drop_pct(rail, worst[3])
            results.append((f"IR drop {rail} {name}", partition[rail] <= LIMITS["partition"],
                            f"{partition[rail]:.2f}% (limit {LIMITS['partition']}%)"))
            results.append((f"IR drop {rail} {top_name} anywhere", top_worst <= LIMITS["top"],
                            f"{top_worst:.2f}% at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f}) (limit {LIMITS['top']}%)"))
            blocks = {}
            for row in rows:
                if fnmatch.fnmatchcase(row[0], args.instances):
                    blocks[row[0]] = max(blocks.get(row[0], 0.0), drop_pct(rail, row[3]))
            if not blocks:
                raise Missing(f"{folder}/{rail}.voltage.csv has no node of {args.instances}")
            for instance, top_drop in sorted(blocks.items()):
                total = top_drop + partition[rail]
                results.append((f"IR drop {rail} at {instance}", total <= LIMITS["total"],
                                f"{top_name} {top_drop:.2f}% at the supply pins + {name} {partition[rail]:.2f}% = "
                                f"{total:.2f}% (limit {LIMITS['total']}%)"))
    except Missing as fault:
        print(f"FAIL IR drop: {fault}")
        return 1
    for check, ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")
    return 0 if all(ok for _, ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
