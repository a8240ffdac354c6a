#!/usr/bin/env python3
"""A digest of a GDS file with its date stamps left out, so that two streams of one layout match.

usage: gds_digest.py FILE...
"""
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    data = open(path, "rb").read()
    hasher = hashlib.sha256()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: {path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        # BGNLIB and BGNSTR carry the modification and access dates: keep only their header.
        hasher.update(record[:4] if record[2] in (BGNLIB, BGNSTR) else record)
        position += length
    if position != len(data) and any(data[position:]):
        sys.exit(f"gds_digest: {path}: trailing bytes after the last record")
    return hasher.hexdigest()


for path in sys.argv[1:]:
    print(digest(path)[:16], path)
