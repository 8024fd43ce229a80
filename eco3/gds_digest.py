#!/usr/bin/env python3
"""SHA-256 of a GDS file without the dates of its library and cell headers"""

import hashlib
import struct
import sys

# Record types whose payload holds the stream's dates
DATED = {b"\x01\x02", b"\x05\x02"}


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    records = 0
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            sys.exit(f"gds digest: {path} ends inside a record header")
        length = struct.unpack(">H", data[index:index + 2])[0]
        if length == 0:
            break
        if length < 4 or index + length > len(data):
            sys.exit(f"gds digest: {path} has a record of length {length} at byte {index}")
        if data[index + 2:index + 4] not in DATED:
            sha.update(data[index:index + length])
        records += 1
        index += length
    if records == 0:
        sys.exit(f"gds digest: {path} holds no record")
    return sha.hexdigest(), records


for path in sys.argv[1:]:
    value, count = digest(path)
    print(f"{value}  {path} ({count} records)")
