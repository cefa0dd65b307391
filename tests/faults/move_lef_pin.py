#!/usr/bin/env python3
# =============================================================================
# move_lef_pin.py: one pin of an abstract shifted along x
# =============================================================================

import argparse
import decimal
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("pin")
parser.add_argument("dx", help="shift along x in um, such as one M5 pitch")
args = parser.parse_args()

try:
    shift = decimal.Decimal(args.dx)
except decimal.InvalidOperation:
    sys.exit("move_lef_pin: %s is no distance in um" % args.dx)
try:
    with open(args.lef) as stream:
        lines = stream.read().split("\n")
except OSError as error:
    sys.exit("move_lef_pin: cannot read %s (%s)" % (args.lef, error.strerror))

starts = [number for number, line in enumerate(lines) if line.split() == ["PIN", args.pin]]
if len(starts) != 1:
    sys.exit("move_lef_pin: %d pins %s in %s" % (len(starts), args.pin, args.lef))


def moved(value, number):
    try:
        return format((decimal.Decimal(value) + shift).normalize(), "f")
    except decimal.InvalidOperation:
        sys.exit("move_lef_pin: %s on line %d of %s is no coordinate" % (value, number + 1, args.lef))


# Only the rectangles of the pin's ports move, each on its own line
rect = re.compile(r"^(\s*RECT\s+(?:MASK\s+\d+\s+)?)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;.*)$")
in_port = False
count = 0
for number in range(starts[0] + 1, len(lines)):
    words = lines[number].split()
    if words == ["END", args.pin]:
        break
    if words == ["PORT"]:
        in_port = True
    elif words == ["END"]:
        in_port = False
    elif in_port and words[:1] == ["RECT"]:
        match = rect.match(lines[number])
        if match is None:
            sys.exit("move_lef_pin: cannot read the rectangle on line %d of %s" % (number + 1, args.lef))
        parts = list(match.groups())
        parts[1], parts[5] = moved(parts[1], number), moved(parts[5], number)
        lines[number] = "".join(parts)
        count += 1
else:
    sys.exit("move_lef_pin: pin %s has no END in %s" % (args.pin, args.lef))
if count == 0:
    sys.exit("move_lef_pin: pin %s has no rectangles in %s" % (args.pin, args.lef))

with open(args.lef, "w") as stream:
    stream.write("\n".join(lines))
print("move_lef_pin: %d rectangle%s of %s moved by %s um along x in %s"
      % (count, "s" * (count != 1), args.pin, args.dx, args.lef))
