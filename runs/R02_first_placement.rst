.. ============================================================================
.. R02_first_placement.rst: first full-size placement and global route
.. ============================================================================

R02 First placement
===================

The timed netlist of R01 (41,144 cells) went through the floorplan, scan
swap, global placement, scan stitch, detailed placement and a global route
for congestion, with 8 threads. The outline came from 46% of the netlist's
cells (5,860 um2) and SRAMs (6,224 um2): a core of 181.3 x 145.0 um inside a
die of 185.6 x 149.3 um.

The figures at SS with 5% derates and 36 ps of uncertainty, with ideal
clocks, are given in the following table.

==========================  ==============  ================
Figure                      Placed          Global route
==========================  ==============  ================
Worst setup slack           -9.3 ps         +38.5 ps
Total negative slack        -9.8 ps         0
Worst hold slack (ideal)    -3.0 ps         -5.2 ps
Forward ACS loop slack      +96.9 ps        +80.5 ps
Backward ACS loop slack     +71.7 ps        +42.1 ps
Utilization                 49.6%           49.6%
Overflow M2 to M7           n/a             114 tracks
==========================  ==============  ================

Scan swap replaced all 6,526 flip-flops, which raised the utilization from
46% to 49.6% before any repair. Each of the 15 ``clk`` chains holds 431 or 432
flops, and the ``aclk`` chain holds the register file.

Global route left overflow on M6 (90), M3 (13), M7 (6) and M5 (5). The
tightest area lies at (83.2, 47.9) um, where the two macros of the west
column meet beside their pins, and reaches 108% of what detailed routing can
fill. The forward write data cross the west column on M6 toward the channel,
so the overflow sits where those wires turn down to the pins. This has to be
cleared before the outline is frozen.
