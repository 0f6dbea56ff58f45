#!/usr/bin/env python3
"""Sets the modification and access dates of a GDS file's library and structures to zero, so
that a rebuild from the same inputs gives the same bytes."""
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py FILE.gds")
    path = sys.argv[1]
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit("%s: record header cut off at byte %d" % (path, offset))
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit("%s: record of %d bytes at byte %d does not fit" % (path, length, offset))
        if kind in DATED:
            if length != 28:
                sys.exit("%s: date record of %d bytes at byte %d" % (path, length, offset))
            data[offset + 4:offset + 28] = bytes(24)
            dated += 1
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        sys.exit("%s: no ENDLIB record" % path)
    if dated == 0:
        sys.exit("%s: no library or structure record" % path)
    with open(path, "wb") as stream:
        stream.write(data)
    print("%s: dates cleared in %d records" % (path, dated))


if __name__ == "__main__":
    main()
