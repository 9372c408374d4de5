#!/usr/bin/env python3
"""Find whether a GDS equals a recorded one apart from its stream date.

Every stream run writes its date into the library and structure headers
(BGNLIB, BGNSTR), so a layout streamed again never has the checksum of an
earlier release. This script sets every header date of GDS to each second
from START to END on DAY in turn, and reports the second at which the file's
sha256 equals SHA256. It exits with 1 when no second in the window matches.

usage: gds_date_match.py GDS SHA256 DAY START END
       DAY as 2026-12-22, START and END as 04:17:28
"""
import hashlib
import struct
import sys

DATED = (b'\x01\x02', b'\x05\x02')   # BGNLIB, BGNSTR


def dated_offsets(data, path):
    offsets = []
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], 'big')
        if length < 4 or offset + length > len(data):
            raise SystemExit(f'{path}: unreadable record at byte {offset}')
        if bytes(data[offset + 2:offset + 4]) in DATED:
            if length != 28:
                raise SystemExit(f'{path}: header record of {length} bytes at byte {offset}')
            offsets.append(offset + 4)
        offset += length
    return offsets


def seconds(text):
    hours, minutes, secs = (int(part) for part in text.split(':'))
    return hours * 3600 + minutes * 60 + secs


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    path, target, day, start, end = sys.argv[1:]
    year, month, date = (int(part) for part in day.split('-'))
    data = bytearray(open(path, 'rb').read())
    offsets = dated_offsets(data, path)
    if not offsets:
        raise SystemExit(f'{path}: no dated header')
    for second in range(seconds(start), seconds(end) + 1):
        hours, minutes, secs = second // 3600, second // 60 % 60, second % 60
        stamp = struct.pack('>12H', year, month, date, hours, minutes, secs,
                            year, month, date, hours, minutes, secs)
        for offset in offsets:
            data[offset:offset + 24] = stamp
        if hashlib.sha256(data).hexdigest() == target:
            print(f'match: {len(offsets)} header dates set to {day} {hours:02}:{minutes:02}:{secs:02}')
            return 0
    print(f'no match: {len(offsets)} header dates, {day} {start} to {end}')
    return 1


if __name__ == '__main__':
    sys.exit(main())
