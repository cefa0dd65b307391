#!/usr/bin/env python3
# =============================================================================
# bypass_clock_buffer.py: clock pin moved one buffer up its tree in a DEF
# =============================================================================

# The pin leaves the net of the buffer that drives it and joins that buffer's
# input net, an earlier branch of the same tree, and with --levels N it does
# so N times. Routing stays as it was.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("instance")
parser.add_argument("pin")
parser.add_argument("--driver-pin", default="Y", help="output pin of the tree's buffers")
parser.add_argument("--input-pin", default="A", help="input pin of the tree's buffers")
parser.add_argument("--levels", type=int, default=1, help="buffers to move the pin up by")
args = parser.parse_args()
if args.levels < 1:
    sys.exit("bypass_clock_buffer: --levels must be 1 or more")

try:
    with open(args.def_file) as stream:
        text = stream.read()
except OSError as error:
    sys.exit("bypass_clock_buffer: cannot read %s (%s)" % (args.def_file, error.strerror))


def move_up(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("bypass_clock_buffer: no NETS section in %s" % args.def_file)
    nets = text[start:end]

    # Each net statement with its connections
    statements = list(re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets, re.M | re.S))
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def net_with(instance, pin):
        found = [s for s in statements
                 if any(m.groups() == (instance, pin) for m in pair.finditer(s.group(2)))]
        if len(found) != 1:
            sys.exit("bypass_clock_buffer: %s %s is on %d nets" % (instance, pin, len(found)))
        return found[0]

    own = net_with(args.instance, args.pin)
    drivers = [m.group(1) for m in pair.finditer(own.group(2))
               if m.group(2) == args.driver_pin and m.group(1) != "PIN"]
    if len(drivers) != 1:
        sys.exit("bypass_clock_buffer: net %s has %d drivers on pin %s"
                 % (own.group(1), len(drivers), args.driver_pin))
    upper = net_with(drivers[0], args.input_pin)

    # The pin is taken out of its own net and put on the buffer's input net
    connection = re.compile(r" \(\s*%s\s+%s\s*\)" % (re.escape(args.instance), re.escape(args.pin)))
    nets = connection.sub("", nets, count=1)
    target = re.compile(r"^(\s*-\s+%s)(\s)" % re.escape(upper.group(1)), re.M).search(nets)
    nets = nets[:target.end(1)] + " ( %s %s )" % (args.instance, args.pin) + nets[target.end(1):]

    text = text[:start] + nets + text[end:]
    print("bypass_clock_buffer: %s %s moved from %s to %s, ahead of %s"
          % (args.instance, args.pin, own.group(1), upper.group(1), drivers[0]))
    return text


for level in range(args.levels):
    text = move_up(text)

with open(args.def_file, "w") as stream:
    stream.write(text)
