#!/usr/bin/env python3
import json
import sys

FIELDS = {
    "files": lambda design: design["files"],
    "clocks": lambda design: [clock["port"] for clock in design["clocks"]],
    "top": lambda design: [design["top"]],
    "macros": lambda design: design["macros"],
}

if len(sys.argv) != 3 or sys.argv[2] not in FIELDS:
    sys.exit(f"usage: design_info.py DESIGN.json {'|'.join(FIELDS)}")
with open(sys.argv[1]) as source:
    design = json.load(source)
print(" ".join(FIELDS[sys.argv[2]](design)))
