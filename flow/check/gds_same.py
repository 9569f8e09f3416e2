#!/usr/bin/env python3
"""Whether two GDS files hold the same layout, record for record.

Reads both streams record by record and stops at the first record that
differs, except the date fields of the library and structure headers
(BGNLIB, BGNSTR), which the writer sets to the time of writing. Exits 0 if
the streams are equal apart from those dates, 1 if not; a truncated or
unreadable stream is an error (exit 1), never a pass.

usage: gds_same.py A.gds B.gds
"""

import sys

BGNLIB, BGNSTR = 0x01, 0x05


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"gds_same: {path}: truncated record at {offset}")
        length = (data[offset] << 8) | data[offset + 1]
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"gds_same: {path}: bad record length {length} at {offset}")
        yield offset, data[offset + 2], data[offset:offset + length]
        offset += length


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    first, second = sys.argv[1:]
    count = dates = 0
    left, right = records(first), records(second)
    while True:
        a = next(left, None)
        b = next(right, None)
        if a is None and b is None:
            break
        if a is None or b is None:
            print(f"gds_same: DIFFER: {first if a is None else second} ends at record {count + 1}")
            return 1
        count += 1
        (offset, kind, record), (_, other_kind, other) = a, b
        if record == other:
            continue
        if kind == other_kind and kind in (BGNLIB, BGNSTR) and len(record) == len(other):
            dates += 1
            continue
        print(f"gds_same: DIFFER at record {count} (offset {offset}, type {kind:#04x})")
        return 1
    print(f"gds_same: SAME: {count} records, equal but for {dates} header dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
