#!/usr/bin/env python3
# =============================================================================
# move_def_pin.py: instance pin moved to another net of a DEF
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("instance")
parser.add_argument("pin")
parser.add_argument("net", help="net that takes the pin, such as the clock port net")
args = parser.parse_args()

try:
    with open(args.def_file) as stream:
        text = stream.read()
except OSError as error:
    sys.exit("move_def_pin: cannot read %s (%s)" % (args.def_file, error.strerror))

start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit("move_def_pin: no NETS section in %s" % args.def_file)
nets = text[start:end]

connection = re.compile(r" \(\s*%s\s+%s\s*\)" % (re.escape(args.instance), re.escape(args.pin)))
header = re.compile(r"^\s*-\s+(\S+)", re.M)
found = list(connection.finditer(nets))
if len(found) != 1:
    sys.exit("move_def_pin: %d connections of %s %s in %s"
             % (len(found), args.instance, args.pin, args.def_file))
old = [match.group(1) for match in header.finditer(nets, 0, found[0].start())][-1]
if old == args.net:
    sys.exit("move_def_pin: %s %s is already on %s" % (args.instance, args.pin, args.net))
target = re.compile(r"^\s*-\s+%s\s" % re.escape(args.net), re.M).search(nets)
if target is None:
    sys.exit("move_def_pin: no net %s in %s" % (args.net, args.def_file))

# Routing stays as it was, so the old net keeps its wire to the pin
nets = nets[:found[0].start()] + nets[found[0].end():]
target = re.compile(r"^(\s*-\s+%s)(\s)" % re.escape(args.net), re.M).search(nets)
nets = nets[:target.end(1)] + " ( %s %s )" % (args.instance, args.pin) + nets[target.end(1):]

with open(args.def_file, "w") as stream:
    stream.write(text[:start] + nets + text[end:])
print("move_def_pin: %s %s moved from %s to %s" % (args.instance, args.pin, old, args.net))
