#!/usr/bin/env python3
"""Set every date in a GDS file to zero, in place, so that a rebuild of the
same layout gives the same bytes and the same SHA-256.

KLayout's stream writer puts the time of writing into the library header
(BGNLIB) and into each structure (BGNSTR). Nothing else in the file
changes. Exits 1 on a file that is not a GDS stream or ends inside a
record."""

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
HEADER = 0x00
ENDLIB = 0x04


def clear_dates(data):
    """Zero the dates of BGNLIB and BGNSTR records; return how many were set."""
    pos = 0
    count = 0
    first = True
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"record header cut off at byte {pos}")
        length, kind = struct.unpack_from(">HB", data, pos)
        if length < 4 or pos + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {pos} does not fit")
        if first and kind != HEADER:
            raise ValueError("the file does not start with a GDS HEADER record")
        first = False
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {pos}, expected 28")
            data[pos + 4:pos + 28] = bytes(24)
            count += 1
        pos += length
        if kind == ENDLIB:
            break
    if first:
        raise ValueError("empty file")
    return count


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py FILE.gds")
    path = sys.argv[1]
    data = bytearray(open(path, "rb").read())
    try:
        count = clear_dates(data)
    except ValueError as error:
        print(f"gds_dates: {path}: {error}", file=sys.stderr)
        sys.exit(1)
    if count == 0:
        print(f"gds_dates: {path}: no BGNLIB or BGNSTR record", file=sys.stderr)
        sys.exit(1)
    with open(path, "wb") as out:
        out.write(data)
    print(f"gds_dates: {path}: {count} dates set to zero")


if __name__ == "__main__":
    main()
