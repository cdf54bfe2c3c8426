#!/usr/bin/env python3
"""Two GDS files compared record by record, their dates left out."""

import argparse
import hashlib
import struct
import sys

# Record types whose data is a creation and modification date
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def digest(path):
    """SHA-256 of a GDS stream with the dates of its library and cells zeroed"""
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        while True:
            header = handle.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: truncated record header after {records} records")
            length, kind = struct.unpack(">HB", header[:3])
            if length < 4:
                raise ValueError(f"{path}: record {records} has length {length}")
            data = handle.read(length - 4)
            if len(data) != length - 4:
                raise ValueError(f"{path}: truncated record {records}")
            if kind in DATED:
                data = bytes(len(data))
            sha.update(header + data)
            records += 1
            if kind == 0x04:
                break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first, count_first = digest(args.first)
        second, count_second = digest(args.second)
    except (OSError, ValueError) as error:
        print(f"gds_same: FAIL, {error}")
        return 1
    print(f"gds_same: {args.first}: {count_first} records, {first}")
    print(f"gds_same: {args.second}: {count_second} records, {second}")
    if first != second:
        print("gds_same: FAIL, the layouts differ beyond their dates")
        return 1
    print("gds_same: PASS, the layouts are the same but for their dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
