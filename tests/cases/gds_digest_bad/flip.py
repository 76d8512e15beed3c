#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flip.py    GDS copy with one coordinate bit changed
# ---------------------------------------------------------------------------

import struct
import sys

source, target = sys.argv[1:3]
data = bytearray(open(source, "rb").read())
offset = 0
while offset < len(data):
    length, kind = struct.unpack(">HH", data[offset:offset + 4])
    if kind == 0x1003:
        data[offset + 7] ^= 1
        break
    offset += length
else:
    raise SystemExit(f"error: no XY record in {source}")
open(target, "wb").write(data)
