#!/usr/bin/env python3
"""Give the port node of each net that reaches a bond pad the bond pad's capacitance to ground."""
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
        # The bond pad's own node is missing from netlists that leave out physical cells, so the
        # capacitance goes on the port, which the bond pad is drawn under.
        words = [entry.split() for entry in block]
        pads = [word[1] for word in words if len(word) >= 5 and word[0] == "*I" and word[3] == "*D" and word[4] == BOND_PAD_MASTER]
        ports = [word[1] for word in words if len(word) >= 2 and word[0] == "*P"]
        if pads and len(ports) != 1:
            print(f"FAIL {args.spef}: net {block[0].split()[1]} reaches a {BOND_PAD_MASTER} but has {len(ports)} ports")
            return 1
        if pads:
            block = add_pad_cap(block, ports, args.cap * len(pads))
            nets += 1
        out.extend(block)
        index = end + 1

    if nets == 0:
        print(f"FAIL {args.spef}: no net reaches a {BOND_PAD_MASTER}")
        return 1
    open(args.output, "w").write("\n".join(out))
    print(f"bond pads: {nets} nets given {args.cap:.3f} pF at their port for each {BOND_PAD_MASTER}")
    return 0


def add_pad_cap(block, nodes, cap):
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
    for node in nodes:
        if node in grounded:
            words = entries[grounded[node]].split()
            entries[grounded[node]] = f"{words[0]} {node} {float(words[2]) + cap:g}"
        else:
            entries.append(f"{len(entries) + 1} {node} {cap:g}")
        added += cap
    total = float(header[2]) + added
    return [f"*D_NET {header[1]} {total:g}"] + block[1:start + 1] + entries + block[end:]


if __name__ == "__main__":
    sys.exit(main())
