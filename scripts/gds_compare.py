#!/usr/bin/env python3
"""Compare two GDS files record by record, with the dates cleared.

The GDS merge writes the time of the merge into the dates of each library
(BGNLIB) and structure (BGNSTR) record, so two merges of the same layout
differ only there. This script reads both files as GDS streams, clears those
dates and compares every other byte. It exits 0 only when both files parse to
the end (an ENDLIB record) and all records agree, and 1 otherwise, naming the
first record that differs or the file that cannot be read.

Usage: gds_compare.py A.gds B.gds
"""
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def records(path):
    """Yield (record type, payload) with dates of BGNLIB and BGNSTR cleared."""
    with open(path, "rb") as handle:
        data = handle.read()
    pos = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {pos}")
        length = int.from_bytes(data[pos:pos + 2], "big")
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {pos} does not fit")
        kind = data[pos + 2]
        payload = data[pos + 4:pos + length]
        if kind in (BGNLIB, BGNSTR):
            if len(payload) != 24:
                raise ValueError(f"{path}: date record of {len(payload)} bytes at byte {pos}")
            payload = bytes(24)
        yield kind, data[pos + 3], payload
        pos += length
        if kind == ENDLIB:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    count = dates = 0
    try:
        for index, (left, right) in enumerate(zip(records(argv[1]), records(argv[2]), strict=True)):
            if left != right:
                print(f"gds_compare: FAIL: record {index} differs (types 0x{left[0]:02x} and 0x{right[0]:02x})")
                return 1
            count += 1
            dates += left[0] in (BGNLIB, BGNSTR)
    except (OSError, ValueError) as error:
        print(f"gds_compare: FAIL: {error}")
        return 1
    print(f"gds_compare: equal: {count} records, dates cleared in {dates}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
