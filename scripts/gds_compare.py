#!/usr/bin/env python3
# =============================================================================
# gds_compare.py: two GDS files compared outside their date records
# =============================================================================

import argparse
import bisect
import struct
import sys

# Record types that hold only modification and access dates
DATE_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def fail(message):
    print(f"gds_compare: FAIL ({message})")
    sys.exit(1)


def date_ranges(data, path):
    ranges = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            fail(f"{path}: record of {length} bytes at byte {offset}")
        if kind in DATE_RECORDS:
            ranges.append((offset, offset + length))
        offset += length
        if kind == 0x0400:
            break
    return ranges


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
args = parser.parse_args()

try:
    first = open(args.first, "rb").read()
    second = open(args.second, "rb").read()
except OSError as error:
    fail(str(error))

if len(first) != len(second):
    fail(f"sizes differ: {len(first)} and {len(second)} bytes")

ranges = date_ranges(first, args.first)
if date_ranges(second, args.second) != ranges:
    fail("the date records stand at other offsets")
starts = [start for start, _ in ranges]

differing = 0
outside = []
for offset, (byte_a, byte_b) in enumerate(zip(first, second)):
    if byte_a == byte_b:
        continue
    differing += 1
    index = bisect.bisect_right(starts, offset) - 1
    if index < 0 or offset >= ranges[index][1]:
        outside.append(offset)

print(f"gds_compare: {len(first)} bytes, {differing} differ, {len(outside)} of them outside "
      f"the {len(ranges)} date records")
if outside:
    fail(f"first difference outside a date record at byte {outside[0]}")
print("gds_compare: PASS, equal but for dates")
