"""Compare two GDS files record by record.

Usage: python3 scripts/gds_compare.py A.gds B.gds

Two streams of the same layout written at different times differ only in the
date fields of the library and structure headers (BGNLIB and BGNSTR records).
This walks both files record by record, counts the differing bytes by record
type, and passes only when every difference lies in those two record types.
It fails when the files differ in length or in any other record.
"""

import sys

BGNLIB = 0x01
BGNSTR = 0x05
DATED = (BGNLIB, BGNSTR)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds")
    with open(sys.argv[1], "rb") as handle:
        first = handle.read()
    with open(sys.argv[2], "rb") as handle:
        second = handle.read()
    if len(first) != len(second):
        print(f"gds compare: FAIL, lengths differ ({len(first)} and {len(second)} bytes)")
        sys.exit(1)
    position = 0
    by_type = {}
    other_records = 0
    records = 0
    while position < len(first):
        length = int.from_bytes(first[position:position + 2], "big")
        if length < 4:
            break
        record_type = first[position + 2]
        records += 1
        chunk_a = first[position:position + length]
        chunk_b = second[position:position + length]
        if chunk_a != chunk_b:
            count = sum(1 for x, y in zip(chunk_a, chunk_b) if x != y)
            by_type[record_type] = by_type.get(record_type, 0) + count
            if record_type not in DATED:
                other_records += 1
        position += length
    if position < len(first) and first[position:] != second[position:]:
        other_records += 1
    total = sum(by_type.values())
    kinds = ", ".join(f"0x{kind:02x}: {count}" for kind, count in sorted(by_type.items())) or "none"
    print(f"gds compare: {records} records, {total} differing bytes by record type ({kinds})")
    if other_records:
        print(f"gds compare: FAIL, {other_records} records other than BGNLIB and BGNSTR differ")
        sys.exit(1)
    print("gds compare: PASS, the files differ at most in BGNLIB and BGNSTR dates")


main()
