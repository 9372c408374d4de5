#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates in the
library and structure headers, which every stream run writes anew."""
import sys

DATED = (b'\x01\x02', b'\x05\x02')   # BGNLIB, BGNSTR


def records(path):
    data = open(path, 'rb').read()
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], 'big')
        if length < 4 or offset + length > len(data):
            raise SystemExit(f'{path}: unreadable record at byte {offset}')
        kind = data[offset + 2:offset + 4]
        body = b'' if kind in DATED else data[offset + 4:offset + length]
        yield kind, body
        offset += length


def main():
    if len(sys.argv) != 3:
        raise SystemExit('usage: gds_compare.py A.gds B.gds')
    first = list(records(sys.argv[1]))
    second = list(records(sys.argv[2]))
    if first == second:
        print(f'same: {len(first)} records, dates aside')
        return 0
    for index, (a, b) in enumerate(zip(first, second)):
        if a != b:
            print(f'different: record {index} of {len(first)} and {len(second)}')
            return 1
    print(f'different: {len(first)} and {len(second)} records')
    return 1


if __name__ == '__main__':
    sys.exit(main())
