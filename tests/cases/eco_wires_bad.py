#!/usr/bin/env python3
"""Writes a copy of a patched DEF with one fault for the held-wire check, and prints the net it
put the fault on: moved, one segment of a net that the patch does not touch moved by one site
(480 nm) in x; metal4, one Metal3 segment of a touched net put on Metal4."""

import argparse
import re
import sys

SHIFT = 480
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(Metal2|Metal3)( \( \S+ \S+ \) \( \S+ \S+ \))(.*)$")
POINT = re.compile(r"\( (\S+) (\S+) \)")


def moved(points):
    return POINT.sub(lambda m: f"( {m.group(1) if m.group(1) == '*' else int(m.group(1)) + SHIFT} {m.group(2)} )", points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF of the patched layout")
    parser.add_argument("touched", help="nets that the patch touches, one a line")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--fault", choices=("moved", "metal4"), default="moved")
    args = parser.parse_args()

    with open(args.touched, encoding="utf-8") as source:
        touched = {line.strip().replace("\\", "") for line in source if line.strip()}
    in_nets = False
    net = None
    done = None
    with open(args.patched, encoding="utf-8") as source, open(args.output, "w", encoding="utf-8") as out:
        for line in source:
            if done is None:
                if line.startswith("NETS "):
                    in_nets = True
                elif line.startswith("END NETS"):
                    in_nets = False
                elif in_nets and line.lstrip().startswith("- "):
                    name = line.split()[1].replace("\\", "")
                    wanted = name in touched if args.fault == "metal4" else not (name in touched or name.startswith("eco_"))
                    net = name if wanted else None
                elif in_nets and net:
                    match = SEGMENT.match(line.rstrip("\n"))
                    if match and args.fault == "moved":
                        line = match.group(1) + match.group(2) + moved(match.group(3)) + match.group(4) + "\n"
                        done = f"net {net}: segment{match.group(3)} moved {SHIFT} nm in x"
                    elif match and match.group(2) == "Metal3":
                        line = match.group(1) + "Metal4" + match.group(3) + match.group(4) + "\n"
                        done = f"net {net}: segment{match.group(3)} put on Metal4"
            out.write(line)
    if done is None:
        print(f"eco_wires_bad: FAIL no segment for the fault {args.fault} in {args.patched}")
        return 1
    print(f"eco_wires_bad: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
