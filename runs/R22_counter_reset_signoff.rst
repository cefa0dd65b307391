.. ============================================================================
.. R22_counter_reset_signoff.rst: sign-off of the layouts of R21 from a clean checkout
.. ============================================================================

R22 Sign-off of the new layouts
===============================

A fresh checkout of commit 1e7971d under ``/work``, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` once: the
rebuild of ``ifec``'s spared base from the RTL to GDS with its leakage
recovery, scan enable repair and metal-only ECO, ``ifec64`` to its views,
the fast grade ``ifec_fast`` from its patched copy to its leakage recovery
and views, the sign-off command on the eight configurations and the DRC
draw of seed 3 on ``ifec``'s ECO, the project's own checks on each
database, and the reports. ``--record`` wrote each configuration's figures
into ``runs/signoff.csv`` in place of R20's, since the layouts are new. It
took 302 minutes and ended with the lines below.

.. code-block:: text

   89 passed, 0 failed, 1 open on listed rows
   SIGNOFF PASS ifec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ifec_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifec_scan_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifec_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifec64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ifec64_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifec_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifec_fast_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The layout inputs of 1e7971d are those of fa09624 (run R21). Commit
1e7971d returned the bench to its frozen content and moved the counter
test of R21 into ``eco/04_core_reset_counter_bench.patch``, which gives the
patched copy's bench byte for byte as before. Sign-off's lock check
compared the frozen files in each configuration and passed. An earlier start of this run, from a checkout in the build
cache where the lock check had nothing to compare, was stopped when the
lock was found to fail on the edited bench. Later commits add ``make
check-core-reset-mutants`` and change the documents, the run records and
``runs/signoff.csv``; none of them is an input of a layout stage, a view or
a sign-off configuration.

1 Sign-off
==========

Each configuration passed with the faults that a run without the release
bars plants caught. The main figures are given in the following table
beside those of the layouts that R21 replaced (slacks in ps, setup at SS
and hold at FF, leakage at TT 25 C), and the time of each sign-off run.

=====================  =================  =================  =====================  ======
Configuration          Setup, R22 (old)   Hold, R22 (old)    Leakage, R22 (old)     Time
=====================  =================  =================  =====================  ======
``ifec``               +48.3 (+51.5)      +13.4 (+13.4)      0.5364 (0.5428) mW     1418 s
``ifec_leakage``       +28.4 (+16.0)      +13.4 (+13.2)      0.5272 (0.5283) mW     1367 s
``ifec_scan_enable``   +28.4 (+16.0)      +13.4 (+13.2)      0.5272 (0.5283) mW     1366 s
``ifec_metal_eco``     +28.4 (+16.0)      +13.4 (+13.2)      0.5272 (0.5283) mW     1391 s
``ifec64``             +13.7 (+53.8)      +11.6 (+11.6)      0.6383 (0.6387) mW     2318 s
``ifec64_leakage``     +10.5 (+22.5)      +12.3 (+12.1)      0.5475 (0.5446) mW     2239 s
``ifec_fast``          +47.9 (+49.6)      +13.2 (+13.3)      0.6433 (0.6425) mW     1191 s
``ifec_fast_leakage``  +23.7 (+21.2)      +13.2 (+13.3)      0.5689 (0.5686) mW     1196 s
=====================  =================  =================  =====================  ======

The old figures are those of R15 and R16 for ``ifec``, R13 and R14 for
``ifec64`` and R18 and R19 for the fast grade. The static IR drop of
``ifec`` went from 1.57% (R15) to 1.86% on its routed block and from 1.55%
(R16) to 1.84% on the ECO, on VSS in each case. That of
``ifec64`` went from 1.47% (R14) to 1.39% on its routed block and from
1.42% to 1.35% on its hand-off. The setup of ``ifec64`` is the thin figure
of the table: its routed block keeps +13.7 ps on a path from the
combine's stage 2 into stage 3, and its hand-off +10.5 ps on a path from
the backward branch metrics' mask into the backward array, where the
flow's own timing read +3.7 ps (R21).

On the hand-off of ``ifec`` (``ifec_metal_eco``) the worst setup path runs
from ``u_control.count[0]`` into the backward branch metrics, the worst
hold path from ``axi_wdata[3]`` into the register file, and the worst slew
is 253.7 ps against the 320 ps limit. Sign-off counts the port budgets from
mean ``clk`` arrivals of 240.9 ps (SS) and 147.4 ps (FF), with a port skew
of 25.4 ps. The scan enable keeps +94.5 ps of hold at SS
and +35.5 ps at FF in mode ``shift`` (``make worst-paths``, at
``u_input.g_slot[0].entry[13]``), against +69.2 and +20.8 ps on R16's ECO,
and +4.21 ns of setup.

The mutant draws of ``ifec``'s four configurations on ``rtl/`` caught 28
of 30 and 16 of 20 (control), and the patched copy of ``ifec_metal_eco``
30 of 30 and 16 of 20. Mutants 4 and 26, which hold a counter's clock gate
enabled, survive the frozen bench and are caught by the counter test that
the patched copy carries; ``make check-core-reset-mutants``, run on this
build after the run, sees that test fail on each applied to ``rtl/``.
The draws of ``ifec64`` caught 28 of 30 and 19 of 20, with survivors 17,
30 and 99, and that of the fast grade 29 of 30 and 18 of 20, with
survivors 24, 98 and 106, as before the bench was returned to its frozen
content. The seed 3 DRC draw judged the window of ``ifec``'s ECO
wires (``make eco-drc-windows``: 1 window, 1 judged).

2 Layouts and views
===================

``make check-ifec-layout`` and ``make check-ifec64-layout`` passed, so the
checkout's DEFs of ``ifec`` and ``ifec64`` have the SHA-256 sums that
``tests/cases`` records for R21. The fast grade's
``11_final.def`` and ``13_leakage.def`` have the MD5 sums of R21
(bc1486ec... and 29aee64b...), so each level's layout in this run is that
of R21.

3 Own checks
============

Of the 90 lines of the run, 89 passed: the eight sign-offs, the DRC draw
of seed 3 on ``ifec``'s ECO and the project's own checks and reports. The
one open line is the listed overflow of ``ifec64`` (``ifec64_overflow``):
``make DESIGN=ifec64 check-overflow`` reads the 7 tracks at placement of
R21. ``make check-core-reset`` passed at 32 and 64 units. ``make
check-core-reset-mutants``, added after the run by commit bfad396, passed
on the same RTL (two mutants of ``ifec`` caught). The clock skew checks of every hand-off passed
with every SRAM clock pin inside its window. The fast grade's abstract
equals ``ifec``'s shape by shape. On ``ifec_fast``'s hand-off the scan
enable keeps +71.2 ps of hold at SS and +30.4 ps at FF, the worst SRAM
read setup is +100.4 ps at SS and the worst read hold +159.3 ps at FF
(``make worst-paths``), and the SRAM clocks stand -9.4 to +0.3 ps from the
mean register arrival at FF (``make sram-paths``). ``ifec64``'s scan
enable keeps +146.2 ps (SS) and +61.7 ps (FF) of hold on its hand-off.

4 Not run
=========

The run did not use the release bars (``--release``), so the faults that
only a release plants were not planted and the layouts are not a release.
The DRC deck sampled 61 of 304 windows on ``ifec`` and the fast grade and
83 of 414 on ``ifec64`` in each configuration, as before. The sign-off
figures were not compared path by path with those of the replaced layouts.
