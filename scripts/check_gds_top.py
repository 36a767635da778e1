#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds_top.py: top cell of a GDS stream
# ----------------------------------------------------------------------------

import argparse
import mmap
import struct
import sys

BGNSTR, STRNAME, SREF, AREF, SNAME, ENDLIB = 0x05, 0x06, 0x0A, 0x0B, 0x12, 0x04


def structures(path):
    """Names of the defined and of the referenced structures."""
    defined = set()
    referenced = set()
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        position = 0
        ended = False
        while position + 4 <= len(data):
            length, kind = struct.unpack_from(">HB", data, position)
            if length < 4:
                raise ValueError(f"record of length {length} at byte {position}")
            if kind in (STRNAME, SNAME):
                name = data[position + 4:position + length].rstrip(b"\0").decode("ascii")
                (defined if kind == STRNAME else referenced).add(name)
            elif kind == ENDLIB:
                ended = True
                break
            position += length
        if not ended:
            raise ValueError("no ENDLIB record")
    return defined, referenced


def main():
    parser = argparse.ArgumentParser(description="Top cell of a GDS stream.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        defined, referenced = structures(args.gds)
    except (OSError, ValueError, struct.error, UnicodeDecodeError) as error:
        print(f"check_gds_top: FAIL, not read: {error}")
        return 1

    tops = sorted(defined - referenced)
    missing = sorted(referenced - defined)
    print(f"structures        {len(defined)}")
    print(f"top cells         {' '.join(tops)}")
    failures = []
    if tops != [args.top]:
        failures.append(f"the top cell is not {args.top} alone")
    if missing:
        failures.append(f"{len(missing)} referenced structures not defined, first {missing[0]}")
    for failure in failures:
        print(f"error             {failure}")
    print(f"check_gds_top: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
