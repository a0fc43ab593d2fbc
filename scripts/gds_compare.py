"""Compares two GDS files record by record, leaving out the dates.

KLayout writes the time of writing into the library header (BGNLIB) and
into every structure header (BGNSTR), so two writes of one layout differ in
those fields only. This script zeroes the date fields of those records,
hashes every record up to ENDLIB, and prints the hash, the number of records
and the number of dated records of each file. It exits 1 when the hashes
differ or a file cannot be read as GDS records.

usage: python3 scripts/gds_compare.py A.gds B.gds
"""
import hashlib
import sys

BGNLIB, ENDLIB, BGNSTR = 0x01, 0x04, 0x05


def digest(path):
    data = open(path, "rb").read()
    hasher = hashlib.sha256()
    position = records = dated = 0
    ended = False
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds_compare: {path}: bad record at byte {position}")
        kind = data[position + 2]
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
            dated += 1
        hasher.update(record)
        position += length
        records += 1
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise SystemExit(f"gds_compare: {path}: no ENDLIB record")
    return hasher.hexdigest(), records, dated


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    results = [digest(path) for path in sys.argv[1:]]
    for path, (hexdigest, records, dated) in zip(sys.argv[1:], results):
        print(f"{path}: sha256 without dates {hexdigest}, {records} records, {dated} dated headers")
    same = results[0] == results[1]
    print("same apart from the dates" if same else "DIFFERENT")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
