.. ============================================================================
.. R19_ifec_fast_leakage.rst: leakage recovery of the fast grade
.. ============================================================================

R19 Leakage recovery of ifec_fast
=================================

Run R19 recovered the leakage of the fast grade's routed block (R18) by
threshold swaps alone, in the stage ``13_leakage`` after ``11_final``, as
``ifec`` and ``ifec64`` do. No cell moved and no wire changed, and the
clock, hold and spare cells kept their flavours. The recovered database is
the one that the fast grade hands off. It was built with 8 threads from
the stage inputs of commit 539ea49, which are unchanged at d3209c3, and
signed off with ``signoff run signoff/ifec_fast_leakage.toml --record -j 8``
(SIGNOFF PASS, 29 checks). An earlier run of the same build with
``--release`` passed every check, its three planted faults caught, except
the record, which had no row yet. Slacks are in ps.

Before the stage, the comments of ``flow/ifec_fast/config.tcl`` above the
array density and the SRAM clock tap were corrected (design review P-24),
and the fast grade's stages rebuilt from the floorplan gave ``6_spares.def``,
``10_eco.def``, ``11_final.def`` and ``11_final.v`` byte-identical to R18's.

1 Stage
=======

The stage swaps each cell with enough setup slack to its higher-threshold
twin, SLVT cells first and then LVT cells, in steps of slack from 300 ps
down to 0. After each step it undoes the swaps on every path that fell
below the floors of 20 ps of setup at SS and 10 ps of hold at FF, with the
flow's extracted parasitics (``10_eco.spef``) and the layout constraints,
which time ``scan_en`` into every SE pin. Hold cells are now left alone as
well, by name. ``ifec`` and ``ifec64`` have only RVT hold cells, so their
layouts and views rebuild unchanged (``make check-ifec-layout``, ``make
check-ifec64-layout`` and the view checksums of R17 and R14). The stage log
reads as follows.

.. code-block:: text

   ECO candidates: 46064, clock cells kept: 320, spare cells kept: 588, hold cells kept: 4403
   ECO swapped L to R     2403
   ECO swapped SL to R    1382
   ECO swapped SL to L    6228
   corner ss  setup worst     20.0 ps  failing     0  total       0.0 ps
   corner ff  hold  worst     14.1 ps  failing     0  total       0.0 ps
   ACS forward  loop slack 20.1 ps
   ACS backward loop slack 20.0 ps

2 Leakage
=========

Sign-off's leakage at TT 25 C before (R18) and after the swaps is given in
the following table, from the instance power reports of the two runs
(``scripts/leakage_split.py``).

=============================  ============  ============
Item                           R18 (before)  R19 (after)
=============================  ============  ============
Standard cells                 0.1269 mW     0.0530 mW
Of which SLVT cells            0.1136 mW     0.0342 mW
Of which LVT cells             0.0104 mW     0.0156 mW
Of which RVT cells             0.0029 mW     0.0031 mW
Four SRAMs                     0.5156 mW     0.5156 mW
Slice                          0.6425 mW     0.5686 mW
SLVT share of the slice        17.7%         6.0%
Workload power at 1.0541 ns    46.22 mW      45.57 mW
=============================  ============  ============

The aim of section 17.9 of the specification, a lane of 56 fast slices
leaking no more than 64 handed-off slices of ``ifec`` (0.603 mW a slice), is
met. The lane's leakage at both grades follows in the next table.

==============================  ==========  ======  ==========
Lane                            Slice       Slices  Lane
==============================  ==========  ======  ==========
``ifec``, hand-off (R16)        0.5283 mW   64      33.81 mW
``ifec_fast``, before (R18)     0.6425 mW   56      35.98 mW
``ifec_fast``, hand-off (R19)   0.5686 mW   56      31.84 mW
==============================  ==========  ======  ==========

The SRAMs take 91% of the recovered slice's leakage. Of the cells' 0.053 mW,
0.034 mW is in the 3,252 SLVT cells left, 2,763 of them compare and select
cells and 480 state registers of the two arrays. Their paths end the stage
at its setup floor (20.0 and 20.1 ps on the two loops), so further swaps
there would need a lower floor (section 4).

3 Threshold-voltage mix
=======================

The cells by region and flavour of ``11_final`` (``reports/11_final.vt.rpt``)
and of ``13_leakage`` (``reports/13_leakage.vt.rpt``) are given in the
following table. Spare cells are counted in a row of their own.

==========  =====================  =====================
Region      Before, R / L / SL     After, R / L / SL
==========  =====================  =====================
input       1,368 / 29 / 2         1,368 / 29 / 2
output      2,356 / 175 / 2        2,372 / 159 / 2
regs        298 / 6 / 1            298 / 6 / 1
forward     1,668 / 6,856 / 5,145  3,386 / 8,851 / 1,432
backward    3,846 / 7,098 / 5,712  5,897 / 8,944 / 1,815
combine     9,392 / 80 / 0         9,392 / 80 / 0
none        5,948 / 805 / 0        5,948 / 805 / 0
spare       518 / 70 / 0           518 / 70 / 0
total       25,394 / 15,119 /      29,179 / 18,944 /
            10,862                 3,252
share       49.4 / 29.4 / 21.1%    56.8 / 36.9 / 6.3%
==========  =====================  =====================

The cells of the two ACS arrays by loop class follow in the next table.

=====================  =====================  =====================
Class                  Before, R / L / SL     After, R / L / SL
=====================  =====================  =====================
forward state          0 / 0 / 768            32 / 558 / 178
forward butterfly      0 / 4,830 / 0          850 / 3,980 / 0
forward compare        409 / 1,986 / 4,376    1,244 / 4,274 / 1,253
forward mask           400 / 0 / 0            400 / 0 / 0
forward feed           199 / 6 / 0            200 / 5 / 0
backward state         0 / 0 / 768            32 / 434 / 302
backward butterfly     0 / 4,843 / 0          1,099 / 3,744 / 0
backward compare       461 / 1,931 / 4,941    1,276 / 4,547 / 1,510
backward mask          579 / 1 / 0            579 / 1 / 0
backward feed          290 / 19 / 0           291 / 18 / 0
=====================  =====================  =====================

SLVT stays under its cap of 28% and RVT over its floor of 30% (``make
check-vt-mix`` on ``13_leakage.v``: SLVT 6.3%, RVT 56.8%). The combine, the
clock cells (the LVT cells of ``none`` and ``combine``) and the hold cells
kept their flavours.

4 Timing before and after
=========================

The sign-off slacks of both runs are given in the following table. The
groups come from ``make DESIGN=ifec_fast worst-paths SCAN_ENABLE_TIMED=1``
on each run, the mode and corner figures from the runs' own reports.

=================================  ==========  ==========
Check                              R18         R19
=================================  ==========  ==========
Setup, func, SS                    +49.6       +21.2
Setup, func, FF                    +316.3      +316.3
Hold, func, SS                     +33.6       +36.8
Hold, func, FF                     +13.3       +13.3
Setup, shift, SS                   +4,687.7    +4,688.3
Hold, shift, FF                    +13.3       +13.3
Scan enable hold, FF               +41.3       +41.3
Scan enable hold, SS               +111.2      +111.2
Forward ACS loop, setup SS         +79.1       +34.4
Backward ACS loop, setup SS        +78.8       +31.8
Forward branch metrics, setup SS   +49.6       +27.9
Backward branch metrics, setup SS  +53.5       +21.2
Combine, setup SS                  +75.3       +75.3
SRAM read, setup SS                +150.3      +150.3
SRAM read, hold FF                 +151.4      +151.4
SRAM write, setup SS               +497.9      +497.9
SRAM write, hold FF                +42.3       +42.3
Forward ACS loop, hold FF          +14.9       +20.2
=================================  ==========  ==========

Every target is met in both modes at both corners, and the scan enable
keeps 41.3 ps of hold at FF. The SRAM read and write paths kept their
slack to 0.1 ps (design review S-3). In the
stage every swapped group ends at the 20 ps floor. Sign-off reads the
backward branch metrics at 21.2 ps and the loops 12 to 14 ps better than
the stage, as in R18 (36.8 ps in the stage and 49.6 ps in sign-off before
the swaps).

The worst setup path of the recovered block starts at the select register
``u_ifec.u_backward_branch.source_half[1]`` and ends at a backward metric
register (``u_ifec.u_backward.metric[244]``). The loops' own worst paths
run from a metric register through compare and select into the holding copy
(``g_hold.held_metric``), at 34.4 and 31.8 ps. The full table with the
three largest stage delays of each path is
``build/ifec_fast/reports/worst_paths_ifec_fast_leakage.rst``.

5 SRAM clock windows
====================

``scripts/sram_paths.tcl`` read ``constraints/func.sdc`` on every level, so
the fast grade's SRAM clock offset windows of R18 were derived from a
1,204.8 ps clock and the SRAM derates of ``ifec``. It now reads the level's
``sdc_file``, and ``flow/ifec_fast/sram_windows.tcl`` was derived again from
``13_leakage`` with ``ifec_fast_func.sdc``. The early sides are unchanged
and the late sides at SS are up to 12 ps narrower (bank0_low 132 ps, was
144). Every SRAM clock lies inside its window on ``13_leakage``: offsets of
-16.8 to -7.0 ps at FF and -14.7 to -9.3 ps at SS (``make DESIGN=ifec_fast
check-clock-skew``). ``ifec`` and ``ifec64`` set ``sdc_file`` to
``func.sdc``, so their reports are unchanged.

6 Slews in the stage and in sign-off
====================================

``make DESIGN=ifec_fast slew-compare`` ran on ``13_leakage`` with its
extracted parasitics against the sign-off run of this build, at SS in both
modes. The worst pin of each class is given in the following table, in ps
(c marks a pin that the mode holds constant).

===================  ==============================  ==========  ==========  ==========
Class                Worst pin                       Stage,      Stage,      Sign-off,
                                                     func        shift       func/shift
===================  ==============================  ==========  ==========  ==========
Clock                ``clkbuf_3_4_0_clk/A``          48.9        48.9        49.8
Scan enable          ``rebuffer172/A``               8.3 c       254.9       254.7
Signal               ``u_ifec.u_combine.``           266.3       266.3       260.4
                     ``rebased[168]$_DFF_P_/SI``
===================  ==============================  ==========  ==========  ==========

Over the ten worst nets of each class the clock slews of the two views
agree within 2 ps and the signal slews within 11 ps. The scan enable tree
agrees within 7 ps under the shift constraints, while under func the stage
gives the held tree almost no slew and sign-off times it in full. Every pin
is under the ECO's 300 ps. Design review P-23 gives the cause of R15's gap
that this shows, and the two pins of R18's ECO round 2.

7 Checks
========

The project's own checks of ``scripts/signoff.sh`` for the fast grade were
run on this build and passed: the wrapper's bench run, the scan shift of
``11_final.v`` and ``13_leakage.v``, the four-state reset of the RTL and of
both netlists, the Vt mix, the floorplan rules, the clock skew and SRAM
windows, the spares of both databases, the overflow at placement, the
hand-off LEF against ``13_leakage.def`` and the abstract against ``ifec``'s
(``compare_abstract: PASS, 161 pins and 1178 shapes equal``). The release
run R20 repeats them from a clean checkout.

8 Not done
==========

The setup floor of 20 ps was not lowered, since the aim was met with it.
The recovered block was not simulated at gate level beyond sign-off's own
runs. The SRAM figures rest on the typical-only view and its derates, as in
R18.
