#!/usr/bin/env python3
"""Copy a GDS file with the dates of its library and structures cleared and the elements of
each structure in a fixed order, so that equal layouts give equal files."""

import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDSTR = 0x0700
ENDLIB = 0x0400
ENDEL = 0x1100
ELEMENTS = {0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x0D00, 0x2D00}
DATES = struct.pack(">12h", *[0] * 12)


def records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of length {length} at byte {offset}")
        yield kind, data[offset:offset + length]
        offset += length
        if kind == ENDLIB:
            return
    raise ValueError("no ENDLIB record")


def normalize(data):
    out = []
    elements = None
    element = None
    structures = 0
    for kind, record in records(data):
        if kind in (BGNLIB, BGNSTR):
            if len(record) != 28:
                raise ValueError(f"date record of {len(record)} bytes")
            record = record[:4] + DATES
        if kind == BGNSTR:
            elements = []
            structures += 1
        if elements is None:
            out.append(record)
        elif element is not None:
            element.append(record)
            if kind == ENDEL:
                elements.append(b"".join(element))
                element = None
        elif kind in ELEMENTS:
            element = [record]
        elif kind == ENDSTR:
            out.extend(sorted(elements))
            out.append(record)
            elements = None
        else:
            out.append(record)
    return b"".join(out), structures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source, "rb") as file:
        data = file.read()
    try:
        normalized, structures = normalize(data)
    except (ValueError, struct.error) as error:
        print(f"FAIL {args.source}: {error}")
        return 1
    with open(args.target, "wb") as file:
        file.write(normalized)
    print(f"{args.target}: {structures} structures, dates cleared and elements sorted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
