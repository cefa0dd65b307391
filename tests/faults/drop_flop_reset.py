#!/usr/bin/env python3
# =============================================================================
# drop_flop_reset.py: synchronous reset cut from a flop's D logic
# =============================================================================

import argparse

from netlist import Netlist, fail, function

# Inputs that are ANDed together in each cell, where one input can be tied to
# another of its group without changing the rest of the function
AND_GROUPS = {
    "AND2":  [["A", "B"]],
    "AND3":  [["A", "B", "C"]],
    "AND4":  [["A", "B", "C", "D"]],
    "AO21":  [["A1", "A2"]],
    "AO22":  [["A1", "A2"], ["B1", "B2"]],
    "AO221": [["A1", "A2"], ["B1", "B2"]],
    "AO222": [["A1", "A2"], ["B1", "B2"], ["C1", "C2"]],
    "AO32":  [["A1", "A2", "A3"], ["B1", "B2"]],
    "AO33":  [["A1", "A2", "A3"], ["B1", "B2", "B3"]],
    "OA211": [["B", "C"]],
}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("register", help="RTL name of the flop that loses its reset")
parser.add_argument("reset", help="RTL name of the reset synchronizer flop")
args = parser.parse_args()

netlist = Netlist(args.netlist)
flop = netlist.register(args.register)
source = netlist.register(args.reset)

# Reset nets with their sense, through buffers and inverters. The flop drives
# QN, so an even number of inverters gives a net that is 1 while in reset.
active = {netlist.net(source, "QN"): True}
pending = list(active)
while pending:
    net = pending.pop()
    for instance, pins in netlist.pins.items():
        kind = function(netlist.masters[instance])
        if pins.get("A") == net and kind.startswith(("BUF", "HB", "INV")):
            output = pins["Y"]
            active[output] = active[net] != kind.startswith("INV")
            pending.append(output)

gate = netlist.driver(netlist.net(flop, "D"))[0]
kind = function(netlist.masters[gate])
if kind not in AND_GROUPS:
    fail("D of %s comes from %s (%s), which has no known AND groups" % (flop, gate, kind))

# Each reset input is tied to a running input of its own group
moved = []
for group in AND_GROUPS[kind]:
    resets = [pin for pin in group if netlist.net(gate, pin) in active]
    others = [pin for pin in group if pin not in resets]
    for pin in resets:
        if active[netlist.net(gate, pin)]:
            fail("%s pin %s sees the reset as 1, so it cannot be tied off" % (gate, pin))
        if not others:
            fail("%s pin %s has no other input in its group" % (gate, pin))
        netlist.connect(gate, pin, netlist.net(gate, others[0]))
        moved.append("%s to %s" % (pin, others[0]))
if not moved:
    fail("no input of %s (%s) is on the reset of %s" % (gate, kind, source))

netlist.write()
print("drop_flop_reset: %s of %s (%s, D of %s) tied past the reset"
      % (", ".join(moved), gate, kind, flop))
