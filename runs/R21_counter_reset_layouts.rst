.. ============================================================================
.. R21_counter_reset_layouts.rst: new base layouts after the counter change
.. ============================================================================

R21 New base layouts after the counter change
=============================================

Two faults changed what had been laid out. CODEWORDS and CORRECTED counted
the output pair loaded at the first edge E of a core reset, which the
output register never sends, because the pin clears ``out_valid`` at E
while only the registered reset copy stops the send state, at E+1. A read
taken at the first ``aclk`` edge after E returned the count with the
dropped codeword or its corrected bits. Second, the scan enable repair
stage of ``ifec`` placed its delay cell only where its hold slack was
negative, although it aims at 20 ps.

The output buffer is shared by all three levels. ``ifec64`` has no spare
cells, and on ``ifec`` and the fast grade the change is wider than the
one-literal edit that the ECO derivation writes, so each level was laid
out again from synthesis with 8 threads. The layouts of this record are
those of commit fa09624, whose DEFs ``tests/cases/ifec_layout.sha256``
and ``tests/cases/ifec64_layout.sha256`` record; the fast grade's DEFs
have MD5 sums bc1486ec... (``11_final``) and 29aee64b... (``13_leakage``).
The figures below come from the stage logs and reports of that build and
from the project's own checks on it. Run R22 signs the layouts off from a
fresh checkout of that commit. Slacks are in ps.

1 Counter change
================

The first change qualified the counters' increments with ``rst_n``, as
``out_valid`` is. It passed the new bench case, but synthesis folded the
pin into the carry input of the 32-bit increment, and the pin's path then
crossed the die and the whole ripple chain. The worst path of ``ifec64``
at legal placement is given in the following lines.

.. code-block:: text

   480.0  480.0 ^ input external delay
    28.1  508.1 ^ rst_n (in)
   ...
    85.2  784.0 ^ rebuffer470/Y (INVx6_ASAP7_75t_R)
    46.0  830.0 ^ _087878_/Y (AND3x4_ASAP7_75t_R)
   ...    (18 OR2 and OR3 levels of the increment)
    42.6 1709.6 ^ u_ifec.u_output.codewords[31]$_SDFFE_PP0P_/D
                 -581.0   slack (VIOLATED)

A form with the pin as a last hold condition gave the same structure. In
the final change each counter has its own clock gate, enabled by
``rst_n``, by its clear or while the reset copy is low, so that the pin
holds the counter at E without entering its adder, and a clear at E loads
0. The new case of the ``core_reset`` test (a one-cycle ``rst_n`` at the
edge that loads pair 27 or pair 14, at both ``clk`` parities, with
CODEWORDS and CORRECTED read at the first ``aclk`` edge at or after E)
fails on the previous output buffer at 32 and 64 units and passes on the
new one. All twelve bench runs of each size pass in the simulator. The
case was first written into the bench itself, which is frozen; from commit
1e7971d it is ``eco/04_core_reset_counter_bench.patch``, which make
applies to the patched copy (whose bench is byte for byte the same as
before) and ``make check-core-reset`` applies alone to a copy of the
frozen bench. On the frozen RTL that check fails with the previous output
buffer at both sizes (CODEWORDS read 2, expected 1) and passes with the new
one, and the frozen bench's twelve runs pass at both sizes.

2 Scan enable tree of ifec
==========================

The first new layout of ``ifec`` (commit f36fac5) failed sign-off's
electrical check in a ``make signoff`` that was then stopped: 44 SE pins
of the backward array over the 320 ps slew limit at SS in both modes,
worst ``u_backward.metric[273]$_DFF_P_/SE`` at 386 ps. Its stages timed the
scan enable tree under func, which holds ``scan_en`` at 0, so no repair saw
the tree's slew (design review P-23), and the release 2.1 layout had
passed its worst branch at 317 ps only by chance. The stages of ``ifec``
from the clock tree on now read ``constraints/ifec_layout.sdc``, which
frees ``scan_en`` as the layout constraints of the other two levels do.
The placement is unchanged by this. On that build ``signoff run
signoff/ifec_metal_eco.toml --only slack,electrical`` passed both checks,
with setup +32.2 ps at SS and hold +12.9 ps at FF, and on the final build
of section 3 with setup +28.4 ps and hold +13.4 ps.

3 Pins
======

``ifec`` and ``ifec64`` placed their pins from the netlist within each
edge's span, so the new netlists moved them along their edges. CI found the
fast grade's placed abstract, which keeps release 2.1's pin places, 154
shapes away from the new abstract of ``ifec``, and the new placement of
``ifec`` left 49 tracks of global-route overflow, 35 in the backward array
and 14 in the SRAM channel, where release 2.1's had none. Two placed trials
with the fast grade's array density of 55%, with and without its channel
band, left 9 and 29 tracks. ``ifec`` now reads the pin file of the fast
grade (``flow/pins.tcl``, release 2.1's places), and with its pins in place
its placement has no overflow and its abstract equals release 2.1's shape
by shape.

``ifec64`` was tried with the places of release 2.0's abstract as well.
That layout missed setup at SS by 11.7 ps at ``10_eco``, on the combine's
stage 2 into stage 3 with 95 ps of clock skew against the path, and left
19 tracks of overflow, so ``ifec64`` keeps its netlist-driven pins. Its
pins stand in the same spans of the same edges as release 2.0's, in a new
order.

4 Stages
========

The main stage figures of the three levels are given in the following
table. Setup is at SS and hold at FF, with the stage's extracted
parasitics. Run R22 compares the sign-off figures with those of the
layouts that these replace.

========================================  ==================  ==================  ==================
Item                                      ``ifec``            ``ifec64``          ``ifec_fast``
========================================  ==================  ==================  ==================
Synthesized cells                         41,423              75,095              42,246
Hold cells at ``11_final``                2,316               4,019               4,107
Setup, ``11_final``                       +34.8               +3.7                +24.6
Hold, ``11_final``                        +14.0               +12.1               +13.9
Setup, ``13_leakage``                     +20.0               +3.7                +20.0
Hold, ``13_leakage``                      +13.9               +12.7               +13.9
Swaps SLVT to LVT / SLVT to RVT /         464 / 410 /         6,307 / 2,081 /     7,468 / 428 /
LVT to RVT                                3,867               19,390              1,401
Standard cells of the hand-off            48,330              87,363              50,956
SLVT / RVT share, ``11_final``            2.0% / 79.0%        9.7% / 42.8%        21.3% / 49.4%
SLVT / RVT share, hand-off                0.2% / 87.9%        0.1% / 67.3%        5.8% / 53.0%
Global-route overflow at placement        0                   7                   0
========================================  ==================  ==================  ==================

The overflow of ``ifec64`` is 2 tracks after the clock trees and 17 after
the hold cells. The worst path of ``ifec64`` at ``10_eco`` runs from the
combine's stage 2 into stage 3, the 64-unit maximum over four, with a hold
cell of 31 ps on its D pin and its launch clock 51.7 ps later than its
capture clock. The leakage stage keeps the setup of every path above the
lower of 20 ps and the starting slack, so it spent every group of
``ifec64`` down to the 3.7 ps of the start. ``signoff run
signoff/ifec64_leakage.toml --only corners,parasitics,slack,clocks`` on
``13_leakage`` read +10.5 ps of setup and +12.3 ps of hold, with every
slack and clock item passed.

5 Scan enable repair of ifec
============================

The repair stage now places its delay cell wherever the hold of the scan
enable is below its 20 ps margin at either corner, and prints any corner
that ends below the margin. With the tree repaired in the stages before
it, the stage reads the following on the new base and adds no cell.

.. code-block:: text

   scan_en delay needed at ss: -75.0 ps (hold slack 95.0 ps, margin 20.0 ps)
   scan_en delay needed at ff: -14.6 ps (hold slack 34.6 ps, margin 20.0 ps)
   scan_en: hold margin met at both corners, the database is 13_leakage unchanged

On the first new layout (commit f36fac5) it read -30.9 ps (SS) and
-20.8 ps (FF), chose HB4xp67 and ended at +76.9 and +28.1 ps. The stage
chooses its cell by the change in slack with wires estimated from the
placement. On the discarded build of the first counter change it chose
HB3xp67 for a need of 54.0 ps at FF, which the estimate gave as 54.8 ps,
and ended at 14.5 ps, 5.5 ps below its margin, once routed and extracted.
The stage does not try a larger cell after extraction.

6 Metal-only ECO of ifec
========================

The ECO of release 2.1 (CTRL.ENABLE resets to 0) was derived again on the
new spared base, which holds 44 groups of spares, and took the AND2 spare
of group 3, at (125.118, 146.070) um, 5.0 um from ``u_regs.ctrl_enable``.
It rerouted four nets on M1 to M4 and V1 to V3, and the router left no
violation.

7 Clock trees
=============

The trees of the three hand-off databases, from ``make check-clock-skew``
on each with its extracted parasitics, are given in the following table.
All three checks pass, with every SRAM clock pin inside its window.

=========================================  =================  =================  =================
Item                                       ``ifec``           ``ifec64``         ``ifec_fast``
=========================================  =================  =================  =================
Database                                   ``16_metal_eco``   ``13_leakage``     ``13_leakage``
``clk`` registers, mean, SS / FF           259.2 / 156.9      307.3 / 189.4      254.9 / 155.6
``clk`` register skew, SS / FF             38.9 / 24.0        59.7 / 47.0        35.0 / 22.6
SRAM offsets from the mean, SS             -38.9 to -18.7     +24.2 to +56.5     -7.3 to +0.7
SRAM offsets from the mean, FF             -25.6 to -14.5     +7.5 to +31.4      -9.4 to +0.3
``aclk`` minus ``clk`` mean, SS / FF       +13.0 / +1.7       -12.0 / -18.2      +18.5 / +3.6
=========================================  =================  =================  =================


8 Not checked here
==================

The new layouts were not compared with the old ones path by path, and no
placement setting was changed to win back the setup that ``ifec64`` lost.
The SRAM clock offset windows were not derived again.
