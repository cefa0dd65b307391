#!/usr/bin/env python3
# =============================================================================
# turn_macro.py: placed macro given another orientation in a DEF
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("instance")
parser.add_argument("orientation", choices=["N", "S", "FN", "FS"],
                    help="DEF orientation that keeps the footprint of the macro")
args = parser.parse_args()

try:
    with open(args.def_file) as stream:
        text = stream.read()
except OSError as error:
    sys.exit("turn_macro: cannot read %s (%s)" % (args.def_file, error.strerror))

placement = re.compile(r"^(\s*-\s+%s\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+"
                       r"\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(\s*;)" % re.escape(args.instance), re.M)
found = placement.findall(text)
if len(found) != 1:
    sys.exit("turn_macro: %d placements of %s in %s" % (len(found), args.instance, args.def_file))
if found[0][1] == args.orientation:
    sys.exit("turn_macro: %s is already placed %s" % (args.instance, args.orientation))

text = placement.sub(lambda match: match.group(1) + args.orientation + match.group(3), text)
with open(args.def_file, "w") as stream:
    stream.write(text)
print("turn_macro: %s turned from %s to %s" % (args.instance, found[0][1], args.orientation))
