#!/usr/bin/env python3
"""Compares two GDS files record by record and passes only if they differ in nothing but time stamps.

Usage: gds_records.py OLD.gds NEW.gds
"""
import struct
import sys

# Record types whose data is the library's or a structure's two time stamps
BGNLIB = 0x01
BGNSTR = 0x05
TIME_STAMPED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
ENDLIB = 0x04


def records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} runs past the end")
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old_path, new_path = sys.argv[1:]

    counts = {"records": 0, "equal": 0, "BGNLIB": 0, "BGNSTR": 0}
    other = []
    try:
        old_records = records(old_path)
        new_records = records(new_path)
        while True:
            old = next(old_records, None)
            new = next(new_records, None)
            if old is None and new is None:
                break
            if old is None or new is None:
                other.append(f"one file ends first, after {counts['records']} records")
                break
            counts["records"] += 1
            old_offset, old_kind, old_bytes = old
            new_offset, new_kind, new_bytes = new
            if old_bytes == new_bytes:
                counts["equal"] += 1
                continue
            if old_kind == new_kind and old_kind in TIME_STAMPED and len(old_bytes) == len(new_bytes):
                counts[TIME_STAMPED[old_kind]] += 1
                continue
            other.append(f"record {counts['records']} (byte {old_offset} and {new_offset}): type 0x{old_kind:02x} "
                         f"against 0x{new_kind:02x}, {len(old_bytes)} against {len(new_bytes)} bytes")
    except ValueError as error:
        print(f"gds records: FAIL, {error}")
        sys.exit(1)

    print(f"gds records: {counts['records']} records, {counts['equal']} equal, time stamps differ in "
          f"{counts['BGNLIB']} BGNLIB and {counts['BGNSTR']} BGNSTR records")
    if other:
        for line in other[:10]:
            print(f"  {line}")
        print(f"gds records: FAIL, {len(other)} records differ in more than time stamps")
        sys.exit(1)
    print("gds records: PASS, the files differ only in time stamps")


if __name__ == "__main__":
    main()
