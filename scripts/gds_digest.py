#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_digest.py    Digest of a GDS without its write dates
# ---------------------------------------------------------------------------

import argparse
import hashlib
import struct
import sys

# The library and each structure carry the dates of their last change and
# last access, which the writer sets to the time of writing. They are
# zeroed, so that two GDS files of the same layout give the same digest.
BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    sha = hashlib.sha256()
    records = 0
    dated = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"error: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"error: {path} has a record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
            dated += 1
        sha.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    return sha.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser(description="Digest of a GDS without its write dates")
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.gds:
        value, records, dated = digest(path)
        print(f"{value}  {path}  ({records} records, {dated} dates zeroed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
