#!/usr/bin/env python3
# Copy of a GDS file with a modification time in its first cell (BGNSTR)

import struct
import sys

source, target = sys.argv[1:3]
with open(source, "rb") as stream:
    data = bytearray(stream.read())
position = 0
while position < len(data):
    length, kind = struct.unpack(">HB", data[position:position + 3])
    if kind == 0x05:
        data[position + 4:position + 16] = struct.pack(">6H", 2026, 12, 26, 12, 0, 0)
        break
    position += length
else:
    sys.exit(f"{source} has no cell")
with open(target, "wb") as stream:
    stream.write(data)
