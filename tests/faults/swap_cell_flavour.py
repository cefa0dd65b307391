#!/usr/bin/env python3
# =============================================================================
# swap_cell_flavour.py: placed cell given another threshold flavour in a DEF
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("instance")
parser.add_argument("flavour", choices=["R", "L", "SL"], help="suffix of the new master, such as R for RVT")
args = parser.parse_args()

try:
    with open(args.def_file) as stream:
        text = stream.read()
except OSError as error:
    sys.exit("swap_cell_flavour: cannot read %s (%s)" % (args.def_file, error.strerror))

start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS", start)
if start < 0 or end < 0:
    sys.exit("swap_cell_flavour: no COMPONENTS section in %s" % args.def_file)
components = text[start:end]

master = re.compile(r"^(\s*-\s+%s\s+\w+?_ASAP7_75t_)(R|L|SL)(\s)" % re.escape(args.instance), re.M)
found = master.findall(components)
if len(found) != 1:
    sys.exit("swap_cell_flavour: %d components %s in %s" % (len(found), args.instance, args.def_file))
if found[0][1] == args.flavour:
    sys.exit("swap_cell_flavour: %s is already of flavour %s" % (args.instance, args.flavour))

components = master.sub(lambda match: match.group(1) + args.flavour + match.group(3), components)
with open(args.def_file, "w") as stream:
    stream.write(text[:start] + components + text[end:])
print("swap_cell_flavour: %s swapped from %s to %s" % (args.instance, found[0][1], args.flavour))
