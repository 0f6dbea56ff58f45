#!/usr/bin/env python3
"""Copy a text view into the hand-off folder, with its generator named in place of the
writer's stamp, and reject it if it holds an absolute path or a date."""

import argparse
import os
import re
import sys

COMMENTS = {
    ".lef": ("# ", ""),
    ".sdc": ("# ", ""),
    ".lib": ("/* ", " */"),
    ".v": ("// ", ""),
}
STAMP = re.compile(r"^\s*(#|//|/\*)\s*generated-by:")
ABSOLUTE_PATH = re.compile(r"(?:^|[\s\"'{(=,:])(/[\w.+-]+/[\w.+/-]*)")
DATE = re.compile(r"\b(?:19|20)\d\d-[01]\d-[0-3]\d\b|\b[0-2]\d:[0-5]\d:[0-5]\d\b"
                  r"|\b(?:Mon|Tue|Wed|Thu|Fri|Sat|Sun) (?:Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\b")


def findings(lines):
    for number, line in enumerate(lines, 1):
        for pattern, what in ((ABSOLUTE_PATH, "an absolute path"), (DATE, "a date")):
            match = pattern.search(line)
            if match:
                yield f"line {number} holds {what}: {match.group(0).strip()}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target")
    parser.add_argument("--source", help="file to copy; without it the target is only checked")
    parser.add_argument("--generator", help="what wrote the file, put as its first line")
    args = parser.parse_args()

    with open(args.source or args.target, encoding="utf-8", newline="") as file:
        lines = file.read().splitlines(keepends=True)

    if args.generator:
        extension = os.path.splitext(args.target)[1]
        if extension not in COMMENTS:
            print(f"FAIL {args.target}: no comment syntax known for {extension}")
            return 1
        start, end = COMMENTS[extension]
        header = f"{start}{args.generator}{end}\n"
        if lines and STAMP.match(lines[0]):
            lines[0] = header
        else:
            lines.insert(0, header)

    faults = list(findings(lines))
    for fault in faults[:10]:
        print(f"FAIL {args.target}: {fault}")
    if faults:
        return 1

    if args.source or args.generator:
        with open(args.target, "w", encoding="utf-8", newline="") as file:
            file.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
