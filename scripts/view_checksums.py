#!/usr/bin/env python3
import argparse
import hashlib
import os
import struct
import sys


class ChecksumError(Exception):
    pass


# GDS
# Every BGNLIB and BGNSTR record holds the time at which the file was written,
# so a rebuild of the same layout changes them. The hash takes each record as
# written, with those two dates set to zero.
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24


def gds_hash(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    start = 0
    while True:
        if offset + 4 > len(data):
            raise ChecksumError(f"{path}: ends at byte {offset} without ENDLIB")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ChecksumError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ChecksumError(f"{path}: date record of {length} bytes at byte {offset}")
            digest.update(data[start:offset + 4])
            digest.update(bytes(DATE_BYTES))
            start = offset + length
        offset += length
        if kind == ENDLIB:
            break
    digest.update(data[start:offset])
    if any(data[offset:]):
        raise ChecksumError(f"{path}: data after ENDLIB")
    return digest.hexdigest(), "GDS records, with the dates of BGNLIB and BGNSTR set to zero"


# TEXT VIEWS
# A SPEF's *DATE line holds the time of extraction where the extractor fills
# it in, so the hash leaves it out. Netlists carry no date and are hashed whole.
def spef_hash(path):
    digest = hashlib.sha256()
    dates = 0
    with open(path, "rb") as spef:
        for line in spef:
            if line.startswith(b"*DATE "):
                dates += 1
                continue
            digest.update(line)
    if dates != 1:
        raise ChecksumError(f"{path}: {dates} *DATE lines, expected one")
    return digest.hexdigest(), "whole file but its *DATE line"


def whole_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest(), "whole file"


def view_hash(path):
    if path.endswith(".gds"):
        return gds_hash(path)
    if path.endswith(".spef"):
        return spef_hash(path)
    if path.endswith(".v"):
        return whole_hash(path)
    raise ChecksumError(f"{path}: no hash rule for this kind of view")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()
    rows = []
    for path in sorted(arguments.views, key=os.path.basename):
        digest, covers = view_hash(path)
        rows.append(f"{digest}  {os.path.basename(path)}  ({covers})\n")
    with open(arguments.out, "w") as out:
        out.writelines(rows)


if __name__ == "__main__":
    try:
        main()
    except (ChecksumError, OSError) as error:
        print(f"view_checksums: {error}", file=sys.stderr)
        sys.exit(1)
