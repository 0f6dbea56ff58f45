#!/usr/bin/env python3
"""Give each bond pad node of a SPEF the bond pad's capacitance to ground."""
import argparse
import re
import sys

# Metal2 plate and the edges of all six plates (implementation plan, section Bond pads)
BOND_PAD_PF = 0.165
BOND_PAD_MASTER = "bondpad_70x70"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--cap", type=float, default=BOND_PAD_PF, help="pF")
    args = parser.parse_args()

    lines = open(args.spef).read().split("\n")
    unit = next((line.split()[1:] for line in lines if line.startswith("*C_UNIT")), None)
    if unit != ["1", "PF"]:
        print(f"FAIL {args.spef}: capacitance unit {unit}, expected 1 PF")
        return 1

    out = []
    nets = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("*D_NET"):
            out.append(line)
            index += 1
            continue
        end = index
        while not lines[end].startswith("*END"):
            end += 1
        block = lines[index:end + 1]
        pads = [words[1] for words in (entry.split() for entry in block)
                if len(words) >= 5 and words[0] == "*I" and words[3] == "*D" and words[4] == BOND_PAD_MASTER]
        if pads:
            block = add_pad_cap(block, pads, args.cap)
            nets += 1
        out.extend(block)
        index = end + 1

    if nets == 0:
        print(f"FAIL {args.spef}: no net reaches a {BOND_PAD_MASTER}")
        return 1
    open(args.output, "w").write("\n".join(out))
    print(f"bond pads: {nets} nets given {args.cap:.3f} pF at each {BOND_PAD_MASTER} pin")
    return 0


def add_pad_cap(block, pads, cap):
    header = block[0].split()
    start = block.index("*CAP")
    end = next(number for number in range(start + 1, len(block)) if block[number].startswith("*"))
    entries = block[start + 1:end]
    grounded = {}
    for number, entry in enumerate(entries):
        words = entry.split()
        if len(words) == 3:
            grounded[words[1]] = number
    added = 0.0
    for pad in pads:
        if pad in grounded:
            words = entries[grounded[pad]].split()
            added += cap - float(words[2])
            entries[grounded[pad]] = f"{words[0]} {pad} {cap:g}"
        else:
            added += cap
            entries.append(f"{len(entries) + 1} {pad} {cap:g}")
    total = float(header[2]) + added
    return [f"*D_NET {header[1]} {total:g}"] + block[1:start + 1] + entries + block[end:]


if __name__ == "__main__":
    sys.exit(main())
