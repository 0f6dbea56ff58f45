#!/usr/bin/env python3
"""Write manifest.csv of the hand-off folder: each file's size, SHA-256, what made it and the
commit it was made from. Every file needs a record of what made it, and every record its file."""

import argparse
import csv
import glob
import hashlib
import os
import subprocess
import sys

MANIFEST = "manifest.csv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(project, *arguments):
    return subprocess.run(["git", "-C", project, *arguments], check=True,
                          capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--records", action="append", default=[],
                        help="folders, or a pattern of folders, with one file a hand-off file, of the same name, "
                             "that says what made it")
    parser.add_argument("--project", default=".")
    args = parser.parse_args()

    made_by = {}
    folders = sorted({folder for pattern in args.records for folder in glob.glob(pattern)})
    for folder in folders:
        for name in sorted(os.listdir(folder)):
            with open(os.path.join(folder, name), encoding="utf-8") as file:
                made_by[name] = file.read().strip()

    files = sorted(name for name in os.listdir(args.folder)
                   if name != MANIFEST and os.path.isfile(os.path.join(args.folder, name)))
    faults = [f"{name} has no record of what made it" for name in files if name not in made_by]
    faults += [f"{name} is recorded but missing" for name in sorted(made_by) if name not in files]
    for fault in faults:
        print(f"FAIL {args.folder}: {fault}")
    if faults or not files:
        if not files:
            print(f"FAIL {args.folder}: no files")
        return 1

    commit = git(args.project, "rev-parse", "HEAD")
    work_tree = "dirty" if git(args.project, "status", "--porcelain") else "clean"

    with open(os.path.join(args.folder, MANIFEST), "w", newline="", encoding="utf-8") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "made_by", "commit", "work_tree"])
        for name in files:
            path = os.path.join(args.folder, name)
            writer.writerow([name, os.path.getsize(path), sha256(path), made_by[name], commit, work_tree])
    print(f"{args.folder}/{MANIFEST}: {len(files)} files, commit {commit[:12]}, work tree {work_tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
