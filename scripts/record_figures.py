#!/usr/bin/env python3
"""Write the recorded figures of runs/signoff.csv from sign-off's report.json of each level."""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level's whole run")
    parser.add_argument("-o", "--output", default="runs/signoff.csv")
    args = parser.parse_args()

    with open(args.output) as table:
        old = list(csv.DictReader(table))
    wanted = {}
    for row in old:
        wanted.setdefault(row["name"], []).append(row["figure"])

    rows = []
    for path in args.reports:
        with open(path) as report_file:
            report = json.load(report_file)
        name = report.get("name")
        figures = report.get("figures", {})
        if name not in wanted:
            sys.exit(f"FAIL {path}: level {name!r} has no rows in {args.output}")
        for figure in wanted.pop(name):
            if figure not in figures:
                sys.exit(f"FAIL {path}: no figure {figure}")
            value = figures[figure]
            rows.append([name, figure, f"{value:.6g}" if isinstance(value, float) else value])
    if wanted:
        sys.exit(f"FAIL no report for {', '.join(sorted(wanted))}")

    with open(args.output, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(sorted(rows))


if __name__ == "__main__":
    main()
