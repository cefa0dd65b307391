#!/usr/bin/env python3
# =============================================================================
# skip_scan_flop.py: scan input bypassing the flop before it
# =============================================================================

import argparse

from netlist import Netlist, fail, function

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("register", help="RTL name of the scan flop whose SI is moved")
args = parser.parse_args()

netlist = Netlist(args.netlist)
flop = netlist.register(args.register)
link = netlist.net(flop, "SI")

# Previous flop of the chain, through any hold buffers
net = link
while True:
    driver, pin = netlist.driver(net)
    kind = function(netlist.masters[driver])
    if kind.startswith(("BUF", "HB")):
        net = netlist.net(driver, "A")
    elif "SI" in netlist.pins[driver]:
        break
    else:
        fail("SI of %s comes from %s (%s), not from a scan flop" % (flop, driver, kind))

bypass = netlist.net(driver, "SI")
netlist.connect(flop, "SI", bypass)
netlist.write()
print("skip_scan_flop: %s SI moved from %s to %s, past %s" % (flop, link, bypass, driver))
