.. ============================================================================
.. R03_first_signoff.rst: first full pass to GDS and sign-off
.. ============================================================================

R03 First full pass and sign-off
================================

The R02 placement went on through the clock trees, routing, the ECO stage and
the final stage to GDS, with the SRAM columns split by 0.864 um, because the
first detailed route had left two M4 spacing markers where the upper macro's
lowest pin met the lower macro's obstruction. The whole sign-off command then
ran once on that layout (commit db5b172, 21 minutes at 8 cores).

The flow's own figures at each stage are given in the following table, in ps.

==========================  =========  ========  =========  =========
Stage                       SS setup   SS hold   FF setup   FF hold
==========================  =========  ========  =========  =========
Clock trees, after repair   +36.6      +27.4     +433.8     +10.0
Detailed route, extracted   +44.2      +22.8     +478.6     +6.7
==========================  =========  ========  =========  =========

The router left no violation, and sign-off gave setup slack +55.1 ps and
hold slack +7.0 ps over both modes and corners. 23 checks passed, among them
bench, coverage, mutants (30 of 30 and 16 of 20 in control logic), gatesim,
equiv, rtl, structure, crossings, slack, clocks, routing and lvs. These
failed:

===========  =============================================================================
Check        Cause and fix
===========  =============================================================================
power, ir    ``[power] workload`` named the run without its seed. It now names
             ``test=workload,seed=1``.
electrical   28 ports met logic with no buffer between. The placement stage now
             buffers every input and output port before repair.
sdc          The scan ports had delays in ``func`` but no budget, since the limits
             budget them only in ``shift``. The configuration now gives them the
             stream budgets in ``func``.
drc          98 markers of M6.W.2 (M6 wider than 640 nm across its direction) and 38
             of V7.M7.EN.1 in the sampled windows. Both came from the M5 to M8 via
             stacks of the grid, whose M6 pads were 1.54 um tall and whose M7 pads
             had no enclosure. The grid now has single-track M7 straps on the free
             tracks, joined to M6 and M8 by ordinary vias.
record       ``runs/signoff.csv`` did not exist yet.
===========  =============================================================================

Global route of R02 had shown 114 tracks of overflow against the adjusted
capacity, 90 of them on M6 over the west SRAM column, with no gcell edge short
of real tracks. M6 is the only horizontal layer over the macros, so the
forward write data cross the west column there. A wider channel (26 um)
left M6 as it was, so the channel stays at 20 um, and the pin-access reserve
on M6 alone was lowered from 25% to 10%, which left 19 tracks in all.
