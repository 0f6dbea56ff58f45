#!/usr/bin/env python3
"""Writes a copy of a flow check report with one unconstrained endpoint added (smp_extra, an output
without an output delay), its heading's count and the total raised to match, for the flow check's
failing case.

python3 tests/cases/gen_flow_bad.py GOOD.txt BAD.txt
"""

import re
import sys

ENDPOINT = "smp_extra"
KIND = "unconstrained_endpoint"


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().splitlines()
    totals = [index for index, line in enumerate(lines) if re.fullmatch(r"check_setup_items \d+", line)]
    if len(totals) != 1:
        sys.exit(f"{source}: no single check_setup_items line")
    total = totals[0]
    lines[total] = f"check_setup_items {int(lines[total].split()[1]) + 1}"

    heading = next((index for index, line in enumerate(lines) if line.startswith(f"check_setup_count {KIND} ")), None)
    if heading is None:
        lines[total:total] = [f"check_setup_count {KIND} 1", f"{KIND} {ENDPOINT}"]
    else:
        count = int(lines[heading].split()[2])
        lines[heading] = f"check_setup_count {KIND} {count + 1}"
        lines.insert(heading + 1, f"{KIND} {ENDPOINT}")

    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{target}: {KIND} {ENDPOINT} added to {source}")


if __name__ == "__main__":
    main()
