"""Write the dates of a GDS file as one fixed date.

KLayout writes the time of writing into the BGNLIB record of the library and
the BGNSTR record of each cell, so two builds of one layout differ in those
bytes alone. This sets every such date (last modified and last accessed) to
2000-01-01 00:00:00 in place, and changes no other byte, so that a rebuild
can be compared with an earlier one file for file.

Usage: python3 gds_fixed_date.py FILE.gds
It fails on a file that does not start with a GDS HEADER record, on a record
that runs past the end of the file, and on a file with no BGNLIB record.
"""

import sys

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
FIXED = bytes.fromhex("07d0 0001 0001 0000 0000 0000".replace(" ", "")) * 2


def main(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    size = len(data)
    if size < 4 or data[2] != HEADER:
        sys.exit(f"gds_fixed_date: {path} does not start with a GDS HEADER record")
    offset = 0
    counts = {BGNLIB: 0, BGNSTR: 0}
    changed = 0
    ended = False
    while offset + 4 <= size:
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > size:
            sys.exit(f"gds_fixed_date: bad record of {length} bytes at byte {offset} of {size}")
        if kind in counts:
            if length != 28:
                sys.exit(f"gds_fixed_date: date record of {length} bytes at byte {offset}, 28 expected")
            old = bytes(data[offset + 4:offset + 28])
            changed += sum(1 for a, b in zip(old, FIXED) if a != b)
            data[offset + 4:offset + 28] = FIXED
            counts[kind] += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if counts[BGNLIB] != 1 or not ended:
        sys.exit(f"gds_fixed_date: {path} has {counts[BGNLIB]} BGNLIB records and "
                 f"{'an' if ended else 'no'} ENDLIB record")
    with open(path, "r+b") as handle:
        handle.write(data)
    print(f"gds_fixed_date: {path}: 1 library and {counts[BGNSTR]} cell dates set to 2000-01-01, "
          f"{changed} bytes changed")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
