#!/usr/bin/env python3
"""Set the dates in a GDS file's library and structure headers to one fixed time.

The GDS writer stamps each BGNLIB and BGNSTR record with the time of the
run, so two runs of one commit give files that differ only there. This
rewrites those dates in place, record by record, to the time that
SOURCE_DATE_EPOCH gives, or else to the start of that epoch (1970-01-01
00:00:00 UTC), so that a file's checksum follows from its content alone. Nothing else in
the file changes. The script fails on a file that is not a whole GDS
stream, and with --check it changes nothing and fails if a date differs.
"""

import argparse
import os
import struct
import sys
import time

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def stamp_time():
    epoch = os.environ.get("SOURCE_DATE_EPOCH", "0")
    if not epoch.isdigit():
        sys.exit(f"gds_dates: SOURCE_DATE_EPOCH is not a count of seconds: {epoch!r}")
    t = time.gmtime(int(epoch))
    fields = (t.tm_year, t.tm_mon, t.tm_mday, t.tm_hour, t.tm_min, t.tm_sec)
    return struct.pack(">12h", *fields, *fields), time.strftime("%Y-%m-%d %H:%M:%S UTC", t)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--check", action="store_true", help="change nothing; fail if a date is not the stamp")
    args = parser.parse_args()

    stamp, shown = stamp_time()
    with open(args.gds, "rb") as handle:
        data = bytearray(handle.read())

    offset = 0
    changed = 0
    headers = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_dates: {args.gds}: record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_dates: {args.gds}: bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + 24:
                sys.exit(f"gds_dates: {args.gds}: date record of {length} bytes at byte {offset}")
            headers += 1
            if data[offset + 4:offset + 28] != stamp:
                changed += 1
                data[offset + 4:offset + 28] = stamp
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"gds_dates: {args.gds}: no ENDLIB record")
    if headers == 0:
        sys.exit(f"gds_dates: {args.gds}: no library or structure header")

    if args.check:
        if changed:
            sys.exit(f"gds_dates: {args.gds}: {changed} of {headers} headers are not dated {shown}")
        print(f"gds_dates: {args.gds}: all {headers} headers dated {shown}")
        return
    if changed:
        with open(args.gds, "r+b") as handle:
            handle.write(data)
    print(f"gds_dates: {args.gds}: {changed} of {headers} headers set to {shown}")


if __name__ == "__main__":
    main()
