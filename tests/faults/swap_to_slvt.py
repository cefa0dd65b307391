#!/usr/bin/env python3
# =============================================================================
# swap_to_slvt.py: cells of given functions swapped to SLVT
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("functions", nargs="+", help="cell functions to swap, such as FA or AO32")
args = parser.parse_args()

try:
    with open(args.netlist) as stream:
        text = stream.read()
except OSError as error:
    sys.exit("swap_to_slvt: cannot read %s (%s)" % (args.netlist, error.strerror))

pattern = re.compile(r"^( *(?:%s)xp?\d\w*?_ASAP7_75t_)(R|L)(?= )" % "|".join(args.functions), re.M)
text, swapped = pattern.subn(r"\1SL", text)
if swapped == 0:
    sys.exit("swap_to_slvt: no RVT or LVT cell of %s in %s" % (" ".join(args.functions), args.netlist))

with open(args.netlist, "w") as stream:
    stream.write(text)
print("swap_to_slvt: %d cells of %s swapped to SLVT in %s"
      % (swapped, " ".join(args.functions), args.netlist))
