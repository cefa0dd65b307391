.. ============================================================================
.. R06_leakage_recovery.rst: threshold swaps on the signed-off database
.. ============================================================================

R06 Leakage recovery
====================

The leakage ECO ran on the signed-off database of R05 (commit 707060d),
with the stage files not yet committed on top of commit dabfb11. Stage
``13_leakage`` reads ``11_final.odb`` with the routed parasitics of
``10_eco.spef`` at SS and FF, and moves each cell one flavour up (SLVT to
LVT, LVT to RVT) where its setup slack allows. SLVT cells go through the
whole series of slack steps before any LVT cell, because each one leaks
about ten times as much. After each step the swaps on every path below the
floor are undone, and those cells are not tried again. The 296 cells that
drive clock nets and the four SRAMs are not swapped. The stage took under a
minute, and ``make leakage`` then wrote the GDS from the new DEF.

A first pass with a setup floor of 10 ps in the layout timing gave +10.0 ps
there, but sign-off read +5.5 ps at func SS on the same database, so the
layout timing is about 5 ps optimistic on the swapped paths. That sign-off
run was stopped after its timing checks. The floor was raised to 20 ps, and
the stage was run again.

The stage reported the following lines.

.. code-block:: text

   ECO floors: setup 20.0 ps, hold 6.5 ps
   ECO swapped L to R     4408
   ECO swapped SL to L    1148
   ECO swapped SL to R     364
   corner ss  setup worst     20.0 ps  failing     0  total       0.0 ps
   corner ff  hold  worst      6.5 ps  failing     0  total       0.0 ps

The leakage is mostly in the SRAMs, whose typical view gives 128.9 uW
each, or 0.516 mW for the four. The swaps halved the leakage of the
standard cells, from 25.6 to 12.2 uW, but the block as a whole falls only
from 0.541 to 0.528 mW. The 88 SLVT cells that remain sit on the ACS loops.

The figures of the sign-off runs before and after the ECO are given in the
following table.

=================================  ========================  ========================
Figure                             R05, before               R06, after
=================================  ========================  ========================
Setup slack, func, SS / FF         +35.7 / +434.5 ps         +15.2 / +414.8 ps
Hold slack, func, SS / FF          +26.0 / +7.9 ps           +29.7 / +7.9 ps
Setup slack, shift, SS             +5,467.6 ps               +5,467.6 ps
Vt mix, RVT / LVT / SLVT           74.6 / 22.0 / 3.4%        84.7 / 15.1 / 0.2%
Leakage at TT 25 C                 0.541 mW                  0.528 mW
Of which standard cells            25.6 uW                   12.2 uW
Cells resized, moved, rerouted     n/a                       5,920, 0, 0
=================================  ========================  ========================

The worst setup path after the ECO runs from ``u_control.count[2]`` to
``u_backward_branch.difference_high[3]``.

The whole sign-off command then ran on the ECO database with
``signoff/ifec_leakage.toml`` and ``--record``, 8 threads, 28 minutes. The
verdict was ``SIGNOFF PASS ifec_leakage: 29 passed``, with antenna,
rebuilt, levels, faults and record not applicable (record because this run
wrote the ``ifec_leakage`` rows of ``runs/signoff.csv``). The frozen check
passed all 24 items against ``11_final.def`` and gave 5,920 cells resized,
none added, removed or moved, and no net routed again. The Vt mix, scan
shift, four-state reset and clock skew checks of the project also passed on
the ECO netlist and DEF.

The build was a copy of the R05 build, so ``make signoff`` from a clean
checkout has not yet run the new stage. The hand-off views were not written
again, and the LEF and floorplan checks were not run on the ECO database.
The drc check samples windows of the die as in R05, and the SRAM figures
are estimates from its typical-only view.
