#!/usr/bin/env python3
"""Print each level's sign-off verdict and fail unless every level passed."""
import json
import sys

status = 0
for path in sys.argv[1:]:
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"FAIL {path}: {error}")
        status = 1
        continue
    verdict = report.get("verdict")
    print(f"{path}: {verdict}")
    if verdict != "PASS":
        status = 1
sys.exit(status)
