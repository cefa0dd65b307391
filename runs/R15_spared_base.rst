.. ============================================================================
.. R15_spared_base.rst: ifec rebuilt with spare cells and signed off
.. ============================================================================

R15 Spared base of ifec
=======================

The layout of ``ifec`` was rebuilt from the same synthesized netlist as
release 2.0 (md5 c8c699e3, byte-identical) with the spare stage
``6_spares`` between legal placement and the clock trees, through
``11_final``, the leakage recovery ``13_leakage`` and the scan enable
repair ``15_scan_enable``, on the build of commit 4235b8d, whose layout
scripts and settings are those of the release. Its three configurations
were signed off with ``--record`` (which the sign-off command does not take
together with ``--release``) as they stood at commits 995a7b9 to 82a9723,
which differ from the release's in fault entries alone, one at a time, with
8 threads:
``ifec`` in 707 s, ``ifec_leakage`` in 710 s and ``ifec_scan_enable`` in
797 s. The planted faults run only at a release, so R17 runs them; every
fault of the four configurations of ``ifec`` was tried by hand on a copy of
this build first and was caught.

.. code-block:: text

   SIGNOFF PASS ifec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ifec_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifec_scan_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

1 Spare cells
=============

``6_spares`` placed 43 groups of 13 cells and a TIELOx1, 602 cells, on the
legal placement: 27 groups on the zone grids of section 15.2 of the
specification, 6 on the grid of the free area and 10 more for the free
area's registers that stood over 13 um from every point. The first build had
only the grids (33 groups, 462 cells); ``make check-spares`` then found
registers of the metric store beside the SRAM columns 26.9 to 28.3 um from
the nearest spare, and the added points brought them within 14.2 um. The
spares by zone and flavour, from ``make check-spares`` on
``15_scan_enable.def``, are given in the following table; every group holds
the same 14 cells.

==============  ======  =======  =====
Zone            Groups  Flavour  Cells
==============  ======  =======  =====
Register file   4       RVT      56
Input strip     7       RVT      98
Output strip    4       RVT      56
SRAM channel    5       RVT      70
Free area       16      RVT      224
Forward array   2       LVT      28
Backward array  3       LVT      42
Combine         2       RVT      28
Total           43               602
==============  ======  =======  =====

The check passes on ``6_spares.def`` and on ``15_scan_enable.def`` with the
same counts by zone, master and flavour, so no later stage moved, swapped
or removed a spare (E-1). The leakage stage's log reads ``ECO candidates:
47152, clock cells kept: 310, spare cells kept: 602``. Its last lines are
the following.

.. code-block:: text

   check_spares: PASS 43 groups, 602 spare cells, 1.32% of 45576 cells, 0 used, largest distance 14.2 um in the 20 um zones and 24.7 um in the arrays and the combine
   check_spares: PASS 43 groups, 602 spare cells, 1.25% of 48065 cells, 0 used, largest distance 14.2 um in the 20 um zones and 24.7 um in the arrays and the combine

The Vt report of the hand-off gives the spares as a row of their own,
``spare 602 0 0.0 70 11.6 532 88.4``. At TT 25 C the 602 spares leak
0.14 uW, from the instance power of ``ifec_scan_enable``. The planted fault
``array_spare_rvt`` (an LVT spare of the backward array turned RVT) makes
the check fail with ``spare_g23_xor2 is RVT in backward, where the plan is
LVT``.

The scan chains are those of release 2.0: ``make check-scan-shift`` passes
on ``11_final.v`` and ``16_metal_eco.v`` through all 16 chains, and no spare
flip-flop is on a chain.

2 Hold at FF
============

Release 1.1 stopped hold repair after routing at 0 ps, and sign-off read
7.9 ps at FF in ``func`` and 7.6 ps on the scan enable (P-12). The spared
base repairs the extracted block to 14 ps wherever hold is under 12 ps at
FF (``eco_hold_floor`` and ``eco_hold_margin`` of ``flow/config.tcl``), and
the scan enable repair aims at 20 ps at FF instead of 10, because sign-off
had read that pin 6.6 ps below the stage. One round of the routed ECO
routed 1,336 nets again with no router violation, and the scan enable
repair took an HB3xp67 in place of the HB2xp67 of release 1.1. The stage
read 13.4 ps at FF after the leakage recovery and 28.2 ps on the scan
enable.

An earlier build of the spared base, with the 10 free-area groups not yet
added, failed the electrical check: the hold cells of the ECO round hung on
a branch of the scan enable tree in the combine, whose buffers read 328 ps
of slew at SS in sign-off against the 320 ps limit, while the stage read
34 ps on its own extraction. The ECO now repairs slews to 300 ps
(``eco_max_slew``), and the build that R15 signs off passes the check on
its own placement. The cause of the gap between the two extractions on that
net was not found.

3 Figures beside release 1.1
============================

The figures of the spared base and of release 1.1 (R09) are given in the
following table. Slacks come from sign-off, hold at FF and setup at SS
unless a row says otherwise, and rows marked handed off give
``15_scan_enable``.

=========================================  ==================  ==================
Figure                                     R09                 R15
=========================================  ==================  ==================
Setup, func, SS                            +35.7 ps            +51.5 ps
Hold, func, FF                             +7.9 ps             +13.4 ps
Setup, func, SS, handed off                +15.2 ps            +16.0 ps
Setup, func, FF, handed off                +414.8 ps           +417.8 ps
Hold, func, SS / FF, handed off            +29.7 / +7.9 ps     +38.9 / +13.2 ps
Scan enable hold, SS / FF, handed off      +35.3 / +7.6 ps     +69.2 / +20.8 ps
Scan enable setup, SS, handed off          +3,994.5 ps         +3,956.2 ps
Clock latency, SS                          252 ps              277 ps
Clock skew over the registers, SS          n/a                 45.3 ps
Port skew, handed off                      22.2 ps             26.2 ps
Static IR drop, handed off                 1.91% (13.4 mV)     1.56% (10.9 mV)
Power of the workload, TT, handed off      40.68 mW            40.75 mW
Leakage at TT 25 C before recovery         0.5412 mW           0.5428 mW
Leakage at TT 25 C, handed off             0.5278 mW           0.5283 mW
Leakage of standard cells, handed off      0.0122 mW           0.0127 mW
Placed cells, handed off                   47,074              48,065
Placed cells without spares                47,074              47,463
Cell area, handed off                      6,820 um2           6,913 um2
Utilization with the SRAMs, routed         48.2%               48.1%
Global-route overflow at placement         0                   0
Vt mix RVT / LVT / SLVT, handed off        84.7 / 15.1 / 0.2%  84.2 / 15.6 / 0.2%
DRC violations, routing                    0, 0                0, 0
=========================================  ==================  ==================

The worst hold path at FF in ``func`` is in the backward ACS loop
(``u_backward.g_hold.held_metric[163]`` to ``u_backward.metric[163]``,
13.2 ps), and in ``shift`` it ends at the SI pin of
``u_combine.stage2[278]`` (13.2 ps). The scan enable's worst pin at FF is
``u_forward.g_hold.held_metric[192]/SE`` at 20.8 ps, behind the delay cell
``scan_en_delay11616`` (HB3xp67). The tables are those of ``make
worst-paths`` on the three runs.

The SRAM clock offsets of ``15_scan_enable`` lie inside their windows:
-37.5 to -28.7 ps at SS and -26.0 to -17.6 ps at FF (``make
check-clock-skew``). The global route of ``7_groute`` on the spared
placement overflows nowhere (``make check-overflow``).

4 Not checked
=============

The layout picture was drawn from ``11_final.def`` of this build
(``doc/layout.png``, spare groups marked white). The DRC draws of the three
configurations cover 61 of the die's 304 windows each; R17 adds nothing to
that for the spared base. The gap between the stage's and sign-off's slew
on the scan enable net of the earlier build stays unexplained.
