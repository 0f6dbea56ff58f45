#!/usr/bin/env python3
"""Class the setup paths of a timing report: SRAM read, tap loop, boundary or other."""
import argparse
import re
import sys


def path_class(start, end):
    if "u_macro" in start and not start.startswith(("adc", "core_clk")):
        return "SRAM read"
    if "u_macro" in end:
        return "SRAM write"
    if "/" not in start and "." not in start and "$" not in start:
        return "boundary"
    if not any(mark in end for mark in ("$_", "/")) and "." not in end:
        return "boundary"
    if "u_taps." in start and "u_taps." in end:
        return "tap loop"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--group", default="CORE_CLK")
    args = parser.parse_args()

    paths = []
    start = end = group = None
    kind = None
    for line in open(args.report):
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start = match.group(1)
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
        match = re.match(r"Path Group: (\S+)", line)
        if match:
            group = match.group(1)
        match = re.match(r"Path Type: (\S+)", line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and kind == "max":
            paths.append((float(match.group(1)), group, start, end))
    if not paths:
        print(f"FAIL {args.report}: no setup path")
        return 1
    chosen = sorted(path for path in paths if args.group in ("all", path[1]))[:args.count]
    counts = {}
    for slack, group, start, end in chosen:
        name = path_class(start, end)
        counts[name] = counts.get(name, 0) + 1
        print(f"{slack:7.3f}  {name:10s}  {start} -> {end}")
    print("classes: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
