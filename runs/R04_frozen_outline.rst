.. ============================================================================
.. R04_frozen_outline.rst: full pass at the frozen outline
.. ============================================================================

R04 Frozen outline
==================

The fixes of R03 and the frozen outline of 189.702 x 151.740 um (commit
16392c2) went through the whole flow to GDS and the hand-off views, with 8
threads, in under 6 minutes. The flow's own figures, in ps at SS with 5%
derates, are given in the following table, with R02 for comparison.

===============================  ===========  ===========
Figure                           R02          R04
===============================  ===========  ===========
Core                             181.3x145.0  185.4x147.4
Placed utilization               49.6%        47.6%
Setup slack, placed              -9.3         +47.6
Setup slack, global route        +38.5        +31.3
Forward ACS loop, global route   +80.5        +43.7
Backward ACS loop, global route  +42.1        +72.9
Overflow at global route         114          12
Setup slack SS, routed           n/a          +49.3
Hold slack FF, routed            n/a          +10.9
Router violations                n/a          0
===============================  ===========  ===========

Buffering the ports moved the worst placed path off the port registers,
which is most of the change in placed slack. The ACS loops keep 40 to 90 ps
at every stage, and the loop registers stay on the flavours that synthesis
chose (3.6% SLVT in all).

The 12 tracks of overflow that remain lie in the SRAM channel at the height
where the two macros of each column meet (y = 48.4 to 50.2 um, x = 84 to
104 um), on M2, M3, M5, M6 and M7 by one to four tracks each, against the
capacity left after the pin-access reserve. No gcell edge is short of real
tracks, and detailed route finished with no violation. A soft density limit
of 30% in that band was tried and dropped, because it lay over fixed tap
cells and failed the placement check. The item stays open with its figure.

A clean ``make signoff`` of this layout (commit 8b2280b, the same layout)
then passed every sign-off check but drc, with setup slack +69.0 ps and hold
slack +10.5 ps. The deck found 1,173 V6.S.1-2-3 markers in the sampled
windows, all in the grid's M6 to M7 via arrays, which R05 fixed.
