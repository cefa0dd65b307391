.. ============================================================================
.. R09_release_1_1.rst: release 1.1 sign-off from a clean checkout
.. ============================================================================

R09 Release 1.1
===============

A fresh checkout of commit 2d3640f, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` once: the rebuild from RTL
to GDS, the leakage recovery, the scan enable repair and the views of the
repaired database, the sign-off command with the release bars on the three
configurations, the project's own checks on each database, and the reports
of this record. It took 111 minutes and ended with the lines below.

.. code-block:: text

   25 passed, 0 failed
   SIGNOFF PASS ifec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec_leakage: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec_scan_enable: 31 passed; not applicable: antenna, rebuilt, levels

The three configurations judge the signed-off routed database
(``ifec``, ``11_final``), the leakage-recovered database of release 1.0
(``ifec_leakage``, ``13_leakage``) and the scan enable repair of release 1.1
(``ifec_scan_enable``, ``15_scan_enable``), which is handed off. The first
two use ``constraints/shift.sdc``, which holds ``scan_en`` at 1 in mode
``shift``, and the third ``constraints/shift_se.sdc``, which times it. The
record check of ``ifec_scan_enable`` compares against the figures that a
``--record`` run of the same database wrote before the release (commit
2d3640f holds them).

1 Scan enable before and after the repair
=========================================

The worst SE pins of ``13_leakage`` under the shift constraints that time the
scan enable, and of ``15_scan_enable`` after the repair, are given in the
following table in ps. The stage columns come from the stage's own reports
(``build/ifec/reports/15_scan_enable_before.rpt`` and ``_after.rpt``), on
the parasitics that the flow extracts. The sign-off columns come from the
sign-off command: before, a ``--only slack`` run of a scratch configuration
that is ``ifec_scan_enable`` pointed at ``13_leakage`` (not committed), on
the working build, whose ``13_leakage.def`` is byte-identical to R09's;
after, the ``ifec_scan_enable`` run of R09 and its worst-path table.

======  =====  ==============  ================  ==============  ===============
Corner  Check  Before, stage   Before, sign-off  After, stage    After, sign-off
======  =====  ==============  ================  ==============  ===============
SS      hold   -33.4           -38.9             +43.3           +35.3
FF      hold   -22.0           -27.4             +14.2           +7.6
SS      setup  +4,048.0        +4,089.9          +3,948.8        +3,994.5
FF      setup  +5,037.7        +5,059.3          +4,992.6        +5,016.4
======  =====  ==============  ================  ==============  ===============

Before the repair one pin of the 6,536 missed hold, at both corners and in
both extractions: ``u_forward.g_hold.held_metric[192]$_DFF_P_/SE``, which
hung on the port net beside the first inverter of the enable's buffer tree.
The next pins had 58.2 ps at SS (``u_store.write_metric[65]``) and 25.7 ps at
FF (``u_forward.g_hold.held_metric[108]``) in the stage's report. After the
repair the same pin is the worst at every corner, and the next ones have
141.8 ps at SS and 64.1 ps at FF. The sign-off figures before the repair,
from the scratch run, are the following lines.

.. code-block:: text

   fail hold/shift/SS: -0.038891 ns (at least 0), scan_en to u_forward.g_hold.held_metric[192]$_DFF_P_/SE; 1 of 20522 endpoints miss
   fail hold/shift/FF: -0.027373 ns (at least 0), scan_en to u_forward.g_hold.held_metric[192]$_DFF_P_/SE; 1 of 20522 endpoints miss
   pass setup/shift/SS: 4.0899 ns (at least 0), scan_en to u_output.g_slot[1].u_slot_gate.u_cell/SE
   pass setup/shift/FF: 5.0593 ns (at least 0), scan_en to u_output.g_slot[1].u_slot_gate.u_cell/SE

2 The repair
============

Stage ``15_scan_enable`` derived the delay needed at each corner as the
10 ps margin less the hold slack, 43.4 ps at SS and 32.0 ps at FF, with the
8 ps hold uncertainty inside the slack. It put one RVT hold cell between the
port and the two loads of its net (the flop above and ``rebuffer2``, the
tree's first inverter), measured each candidate's delay at both corners as
the change in the SE slack with placement-estimated wires, and kept the
smallest that covered both corners, as given in the following table.

=====================  ============  ============  ======
Cell                   Adds at SS    Adds at FF    Kept
=====================  ============  ============  ======
HB1xp67_ASAP7_75t_R    61.2 ps       28.1 ps       no
HB2xp67_ASAP7_75t_R    85.8 ps       39.8 ps       yes
=====================  ============  ============  ======

The cell, ``scan_en_delay9870``, stands at (43.416, 45.900) um, 0.41 um from
the centre of the two loads, on sites that three fill cells held. No other
cell moved or changed. The port net and the new net were routed again, with
no router violation. The sign-off's frozen check against ``13_leakage``
passed with one cell added, none moved, removed or resized, and 2 nets
rerouted, and kept the wires and vias from V5 to M9. The drc check's draw
holds shapes at the new cell's place in windows 36 and 38, read from their
GDS files.

The sign-off measured 7.6 ps of SE hold at FF, 6.6 ps less than the stage's
own extraction and less than the 10 ps margin that the stage aimed for.

3 Figures before and after
==========================

The figures of the three configurations are given in the following table,
from their ``report.json``. The func figures and the leakage of
``ifec_scan_enable`` equal those of ``ifec_leakage``: ``scan_en`` is 0 in
func, and the delay cell adds 0.04 nW. Mode shift of ``ifec_scan_enable``
times 6,536 more endpoints, the SE pins, whose hold at FF is now the worst of
the mode. Port skew counts the registers on port paths, which now include
the SE flops.

===============================  ==============  ==============  ================
Figure                           ifec            ifec_leakage    ifec_scan_enable
===============================  ==============  ==============  ================
Setup slack, func, SS            +35.7 ps        +15.2 ps        +15.2 ps
Setup slack, func, FF            +434.5 ps       +414.8 ps       +414.8 ps
Hold slack, func, SS             +26.0 ps        +29.7 ps        +29.7 ps
Hold slack, func, FF             +7.9 ps         +7.9 ps         +7.9 ps
Setup slack, shift, SS           +5,467.6 ps     +5,467.6 ps     +3,994.5 ps
Hold slack, shift, SS            +26.0 ps        +29.7 ps        +29.7 ps
Hold slack, shift, FF            +7.9 ps         +7.9 ps         +7.6 ps
Timed endpoints                  28,110          28,110          34,646
Placed cells                     47,073          47,073          47,074
Power of the workload, TT        40.84 mW        40.68 mW        40.68 mW
Leakage at TT 25 C               0.5412 mW       0.5278 mW       0.5278 mW
Leakage of standard cells        0.0256 mW       0.0122 mW       0.0122 mW
Leakage of the four SRAMs        0.5156 mW       0.5156 mW       0.5156 mW
Static IR drop, worst rail       1.92%           1.91%           1.91%
Vt mix RVT / LVT / SLVT          74.6/22.0/3.4%  84.7/15.1/0.2%  84.7/15.1/0.2%
Port skew                        21.3 ps         21.3 ps         22.2 ps
DRC violations                   0               0               0
===============================  ==============  ==============  ================

The leakage split comes from ``make leakage-split`` on the three power
reports, and the Vt mix of the handed-off database from
``build/ifec/views/ifec_vt_mix.rpt``, whose total is the following (the fill
count is two lower than in R08: three fill cells gave way to the delay cell,
and one fills what it left).

.. code-block:: text

   region        cells     SLVT      %      LVT      %      RVT      %
   total         47074       88    0.2     7105   15.1    39881   84.7
   Left out: 4276 tap, 457478 fill and 0 decap cells, and 4 SRAM macros

4 SRAM clock offsets
====================

The offsets of the four SRAM clock pins from the mean ``clk`` arrival at the
registers, from the clock skew check of each database, are given in the
following table in ps, with the windows of section 10 of the specification.

==========================  ======  ==========  ==========  ==============  ==============
SRAM (``u_store.``)         Corner  11_final    13_leakage  15_scan_enable  Window
==========================  ======  ==========  ==========  ==============  ==============
``u_bank0_high.u_macro``    SS      -59.1       -59.1       -59.1           -105 to +46
``u_bank0_low.u_macro``     SS      -33.6       -33.6       -33.6           -62 to +77
``u_bank1_high.u_macro``    SS      -47.0       -47.0       -47.0           -90 to +62
``u_bank1_low.u_macro``     SS      -32.9       -32.9       -32.9           -82 to +80
``u_bank0_high.u_macro``    FF      -41.7       -41.7       -41.7           -51 to -17
``u_bank0_low.u_macro``     FF      -17.8       -17.8       -17.8           -32 to +8
``u_bank1_high.u_macro``    FF      -31.2       -31.2       -31.2           -44 to -7
``u_bank1_low.u_macro``     FF      -17.0       -17.0       -17.0           -43 to +9
==========================  ======  ==========  ==========  ==============  ==============

Neither the swaps nor the repair touched the clock trees, so the three
databases give the same offsets to 0.1 ps. ``make sram-paths`` on
``15_scan_enable`` gives the same offsets and SRAM path slacks as on
``13_leakage``, from which the windows were derived. The planted fault
``sram_clock_on_early_branch`` (SRAM ``u_bank0_low`` taken off its own clock
buffer onto that buffer's input net) was caught by the check in the release
run; on 13_leakage it read -74.5 ps at SS and -47.1 ps at FF against the
windows, while the register and SRAM skews stayed under 60 ps (52.9 and
58.2 ps at SS).

5 Worst paths of the handed-off database
========================================

The scan enable rows of ``make worst-paths SCAN_ENABLE_TIMED=1`` on the
``ifec_scan_enable`` run are given below, with the cell names shortened.
Every other row of that table equals the ``ifec_leakage`` table of this run
and of R08, but for the shift group of all paths at FF, which now ends at
the same SE pin (7.6 ps, against 7.9 ps into ``u_regs.write_data[0]``). The
three tables are in ``build/ifec/reports/``.

.. code-block:: text

   shift hold FF   scan enable  scan_en -> u_forward.g_hold.held_metric[192]$_DFF_P_/SE     7.6 ps
                   scan_en_delay9870 HB2xp67_ASAP7_75t_R 37.4, net scan_en 7.7, net scan_en_delayed9219 0.5
   shift hold SS   scan enable  scan_en -> u_forward.g_hold.held_metric[192]$_DFF_P_/SE    35.3 ps
                   scan_en_delay9870 HB2xp67_ASAP7_75t_R 79.1, net scan_en 14.4, net scan_en_delayed9219 0.5
   shift setup SS  scan enable  scan_en -> u_output.g_slot[1].u_slot_gate.u_cell/SE   3,994.5 ps
                   rebuffer110 INVx1 144.2, rebuffer111 BUFx8 137.4, rebuffer112 BUFx8 134.6
   shift setup FF  scan enable  scan_en -> u_backward.g_hold.u_hold_gate.u_cell/SE    5,016.4 ps
                   rebuffer336 BUFx3 48.1, rebuffer58 BUFx5 44.1, scan_en_delay9870 HB2xp67 43.6

6 Hand-off
==========

``make views`` wrote every view from ``15_scan_enable``; the manifest begins
as follows (checksums cut to 16 digits). The LEF is byte-identical to that of
R08, since the repair changed no pin and no M7 shape, and ``check-lef``
passed on it against ``15_scan_enable``.

.. code-block:: text

   database  15_scan_enable
   commit    2d3640ff7e535b7919e4d340b1888826abadf479

   file                     bytes  sha256 (first 16)  database
   ifec.gds              98228910  a0faa2702e82bca0   15_scan_enable
   ifec.v                 5848647  9ff24b158a5fd0cd   15_scan_enable
   ifec.lef                 62295  8c191da34328a30d   15_scan_enable
   ifec.spef             71415744  508282c3c22f88be   15_scan_enable
   ifec.sdc                 75133  b4347b25c121da54   15_scan_enable
   ifec_shift.sdc           75151  d91665724fb7c93f   15_scan_enable
   ifec_func_ss.lib        350945  32a478eeba0e3485   15_scan_enable
   ifec_func_ff.lib        361763  b6bb0449b3a23469   15_scan_enable
   ifec_shift_ss.lib       356279  ab5ea9393a001fc6   15_scan_enable
   ifec_shift_ff.lib       366938  59f2e5442c4ec1d7   15_scan_enable
   ifec_vt_mix.rpt            922  f9692b7fcc7b998e   15_scan_enable

The shift models now have timing arcs on ``scan_en`` against both clocks;
the func models have none, as ``scan_en`` is held at 0 there.

7 Not checked
=============

The drc check of each configuration sampled 61 of the die's 304 windows.
One more draw of 61 windows (``--only drc --seed 2``) on the working build's
``15_scan_enable``, whose DEF is byte-identical to R09's, passed as well;
its overlap with the release draw was not counted. The SRAM is a black box in DRC
and LVS, ASAP7 has no LVS deck (the check traced metal and vias to the
cells' pins), and every figure through an SRAM, the offset windows
included, rests on its typical-only view. The sign-off's own figure for the
SE pins before the repair came from a scratch configuration that is not in
the repository; the stage's report, which is, gives the same pin and a miss
5.4 to 5.5 ps smaller. Scan capture with the enable timed was not
simulated: the scan shift check runs the chains with ``scan_en`` held at 1.
