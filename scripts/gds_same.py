#!/usr/bin/env python3
# ============================================================================
# gds_same.py: two GDS files equal apart from their dates
# ============================================================================
"""Usage: gds_same.py FIRST.gds SECOND.gds

The GDS writer stamps the library and every cell with the time of writing,
so a rebuilt layout never matches its earlier file byte for byte. This
compares every record of the two files with the dates of BGNLIB and BGNSTR
blanked, and exits 1 where any other byte differs.
"""

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)


def digest(path):
    summary = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        while True:
            head = handle.read(4)
            if not head:
                break
            if len(head) < 4:
                raise SystemExit(f"gds_same: {path} ends inside a record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise SystemExit(f"gds_same: {path} has a record of length {length}")
            body = handle.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f"gds_same: {path} ends inside a record")
            if kind in DATED:
                body = bytes(len(body))
            summary.update(head + body)
            records += 1
    if records == 0:
        raise SystemExit(f"gds_same: {path} holds no record")
    return summary.hexdigest(), records


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    first, second = sys.argv[1:]
    (first_digest, first_records), (second_digest, second_records) = digest(first), digest(second)
    same = first_digest == second_digest
    print(f"gds_same: {'SAME' if same else 'DIFFERENT'} apart from dates, {first_records} and "
          f"{second_records} records: {first} {second}")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
