#!/usr/bin/env python3
# =============================================================================
# block_reserved_track.py: obstruction over one reserved track of an abstract
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("def_file")
parser.add_argument("--layer", default="M7")
parser.add_argument("--every", type=int, default=3)
args = parser.parse_args()

# Die and tracks from the DEF header
units = die = tracks = None
try:
    with open(args.def_file) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(word) for word in re.findall(r"-?\d+", line)][:4]
            elif words[:2] == ["TRACKS", "X"] and words[-2] == args.layer:
                tracks = (int(words[2]), int(words[4]), int(words[6]))
            elif words[:1] == ["COMPONENTS"]:
                break
except OSError as error:
    sys.exit("block_reserved_track: cannot read %s (%s)" % (args.def_file, error.strerror))
if units is None or die is None or tracks is None:
    sys.exit("block_reserved_track: no units, die area or X tracks on %s in %s"
             % (args.layer, args.def_file))

# A reserved track near the middle of the block, covered by a wire as
# wide as half the pitch over the whole height
start, count, pitch = tracks
index = round((die[0] + die[2]) / 2 - start) // pitch // args.every * args.every
if not 0 <= index < count:
    sys.exit("block_reserved_track: no reserved track in the middle of the die")
centre = (start + index * pitch - die[0]) / units
half = pitch / 4 / units
height = (die[3] - die[1]) / units
shape = ["    LAYER %s ;" % args.layer,
         "      RECT %.4f 0 %.4f %.4f ;" % (centre - half, centre + half, height)]

try:
    with open(args.lef) as stream:
        text = stream.read()
except OSError as error:
    sys.exit("block_reserved_track: cannot read %s (%s)" % (args.lef, error.strerror))

obstruction = re.search(r"^\s*OBS\s*$", text, re.M)
if obstruction:
    text = text[:obstruction.end()] + "\n" + "\n".join(shape) + text[obstruction.end():]
else:
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    end = macro and re.search(r"^END\s+%s\s*$" % re.escape(macro.group(1)), text, re.M)
    if not end:
        sys.exit("block_reserved_track: no macro in %s" % args.lef)
    text = text[:end.start()] + "\n".join(["  OBS"] + shape + ["  END", ""]) + text[end.start():]

with open(args.lef, "w") as stream:
    stream.write(text)
print("block_reserved_track: %s track %d at %.3f um obstructed in %s"
      % (args.layer, index, centre, args.lef))
