.. ============================================================================
.. R18_ifec_fast_first_pass.rst: fast grade, placed trial and first full pass
.. ============================================================================

R18 Fast grade: placed trial and first full pass
================================================

The fast grade ``ifec_fast`` was synthesized at 1.0541 ns, placed on the
outline and pins of ``ifec`` in seven trials, and taken through the clock
trees, hold repair, routing, fill and GDS. The layout figures below come
from the build of commit cec2725 with 8 threads (``make DESIGN=ifec_fast
THREADS=8 gds groute``), and the sign-off figures from ``signoff run
signoff/ifec_fast.toml --record -j 8`` on that build, in 11 minutes. Slacks are
in ps, setup at SS and hold at FF unless a row says otherwise.

.. code-block:: text

   SIGNOFF PASS ifec_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1 Synthesis and size
====================

Synthesis of the patched copy at 1.0541 ns gave 42,469 cells, 6,526 of them
registers, and 11,998.2 um2 of cell area, with 2 ps to spare on its own
estimate of the layout, against 41,144 cells and 11,930.1 um2 for ``ifec``
at 1.2048 ns. The cells of both netlists by region and loop class, read
from the floorplan database by ``make vt-classes`` before any plan or
repair, are given in the following table.

========================  ===================  ===================
Region or class           ``ifec``             ``ifec_fast``
========================  ===================  ===================
Input strip               1,184                1,246
Output strip              2,241                2,384
Register file             213                  213
Forward array             11,522               12,053
Backward array            14,075               14,660
Combine                   9,154                9,285
No region                 2,751                2,624
Total                     41,140               42,465
Forward state             768                  768
Forward butterfly         4,640                4,808
Forward compare           6,022                6,349
Backward state            768                  768
Backward butterfly        4,857                4,985
Backward compare          6,232                6,648
RVT / LVT / SLVT          73.7 / 23.0 / 3.3%   65.2 / 26.2 / 8.6%
========================  ===================  ===================

The state and compare cells of the fast grade come to 14,533, 34.2% of the
netlist, so the Vt plan ranks the compare cells by slack within its 27.5%
target (specification, section 17.5).

2 Placed trials
===============

Each trial changed the settings for a cause that the one before showed.
The worst setup slack at SS at legal placement (``6_spares``) and at global
route (``7_groute``, global-route parasitics), the loops at global route
(``make placed-paths``) and the global-route overflow are given in the
following table.

=====  ===============================================  =========  ======  ===============  ====================
Trial  Change                                           Placement  Global  Loops fwd / bwd  Overflow
                                                                   route
=====  ===============================================  =========  ======  ===============  ====================
1      ``ifec``'s settings, Vt plan by stage, LVT only  -707.9     -662.0  62.4 / 54.3      not counted
       in the arrays
2      Input strip ahead of the output strip            -45.5      -47.2   98.3 / 68.3      11, backward array
3      Holding registers as state, LVT by slack         +3.2       +27.0   106.0 / 123.9    2, backward array
       outside the arrays, arrays at 57%
4      Arrays at 55%                                    -115.6     -15.9   98.6 / 100.4     0
5      Pins at the places of ``ifec``'s abstract        +29.0      +64.8   113.0 / 109.7    11 (10 channel,
                                                                                            1 backward)
6      Arrays at 53%, channel bands                     -124.3     -61.8   109.5 / 109.7    4, channel
7      Arrays at 55%, channel bands                     +21.6      +29.7   93.8 / 119.6     0
=====  ===============================================  =========  ======  ===============  ====================

In trial 1 the output strip, which takes its cones before the input strip
in ``ifec``'s region order, took the slot decode of the control, and the
path from ``u_control.slot`` to ``u_control.running_slot`` crossed the die
twice through cells of x1 drive (-707.9 ps). With the order of ``ifec64``
the worst path of trial 2 was the output buffer's codeword counter, a
ripple of AND and OR cells that the plan held at RVT (-47.2 ps). Trial 3
gives LVT by slack outside the arrays (``vt_lvt_slack`` 20 ps, RVT kept at
34%), which took 746 cells at the scan stage, and counts the holding
registers ``g_hold.held_*`` as state registers. The backward column
overflowed in its middle at 62% and 57%, and not at 55%.

Trials 1 to 4 let the router place the pins, and the abstract of trial 4's
routed block differed from ``ifec``'s in 252 shapes (``make
check-abstract``), so the floorplan now places each pin from ``ifec``'s
abstract. With those pins the channel between the SRAM columns overflowed
beside the pins of the lower west SRAM, at x 85 to 91 um. Bands of 6 um at
50% along the pin edge of each column, which shape global placement only,
cleared it at 55%. At 53% the channel kept four edges and the
control-to-branch-metric path lengthened to -61.8 ps, so 55% stays.

Trial 7 is the placed trial of the first full pass. Its worst paths at
global route by group are given in the following table, in ps. Every group
meets the fast clock, and the loops keep 94 and 120 ps.

=========================  =====  ===========================================
Group                      Slack  Endpoint
=========================  =====  ===========================================
Forward ACS loop           93.8   ``u_ifec.u_forward.metric[350]``
Backward ACS loop          119.6  ``u_ifec.u_backward.g_hold.held_metric[13]``
Forward branch metrics     49.2   ``u_ifec.u_forward.g_hold.held_metric[14]``
Backward branch metrics    49.8   ``u_ifec.u_backward.g_hold.held_metric[136]``
Combine                    29.7   ``u_ifec.u_combine.stage2[0]``
Control                    97.7   ``u_ifec.u_backward_branch.mask[0]``
SRAM read                  39.7   ``u_ifec.u_store.read_metric[6]``
SRAM write                 561.8  ``u_ifec.u_store.u_bank1_low.u_macro/wd_in[171]``
Input stream ports         220.2  ``u_ifec.u_regs.axi_wready``
Output stream ports        217.6  ``out_llr1[3]``
AXI inputs                 360.9  ``u_ifec.u_regs.axi_rdata[4]``
AXI outputs                518.8  ``axi_rdata[28]``
=========================  =====  ===========================================

The cells of trial 7 by region and flavour at ``6_spares`` are given in
the following table (spare cells as a row of their own). SLVT stands at
23.3% and RVT at 45.4%, within the 28% cap and above the 32% of the plan.

==============  ======  ======  ======  ======
Region          RVT     LVT     SLVT    Total
==============  ======  ======  ======  ======
Input strip     1,283   13      0       1,296
Output strip    2,273   161     0       2,434
Register file   237     0       0       237
Forward array   61      6,830   5,145   12,036
Backward array  2,395   7,064   5,712   15,171
Combine         9,273   10      0       9,283
No region       5,135   470     0       5,605
Spares          518     70      0       588
Total           21,175  14,618  10,857  46,650
==============  ======  ======  ======  ======

In the arrays the state registers are all SLVT (768 each), the butterflies
all LVT (4,838 and 4,865), and of the compare cells 4,377 of 6,363 (forward)
and 4,944 of 6,880 (backward) are SLVT and the rest LVT.

3 First full pass
=================

Trial 4's layout was routed once with the router's own pin places: its
sign-off failed only on power and IR drop, whose workload lacked
``+period_ns``, and on the missing record row, with +44.7 ps of setup and
+13.2 ps of hold. Trial 5's layout passed sign-off (+63.9 ps, +13.4 ps) but
kept the overflow. Trial 7's first routed block passed sign-off with
+31.1 ps and +13.2 ps, but ``make check-clock-skew`` put the upper two SRAM
clocks 7.6 and 8.3 ps before their offset windows at FF. The SRAM clocks now
tap one level above the registers' leaf net instead of two, and that build
is the one given here. The layout stages read as follows.

.. code-block:: text

   ECO round 1: setup 36.9 ps, hold 8.5 ps, 0 pins over a slew or load limit
   ECO round 1: 2553 nets routed again
   router violations after ECO round 1: 0
   ECO round 2: setup 36.8 ps, hold 14.1 ps, 2 pins over a slew or load limit
   ECO round 2: 174 nets routed again
   router violations after ECO round 2: 0
   corner ss  setup worst     36.8 ps  failing     0  total       0.0 ps
   corner ff  hold  worst     14.1 ps  failing     0  total       0.0 ps

The sign-off figures are given beside those of ``ifec``'s spared base
(R15, ``11_final``) in the following table. Both are the routed blocks
before leakage recovery.

=========================================  ==================  ==================
Figure                                     ``ifec``, R15       ``ifec_fast``, R18
=========================================  ==================  ==================
Clock                                      1.2048 ns           1.0541 ns
Setup, func, SS / FF                       +51.5 / +426.5      +49.6 / +316.3
Hold, func, SS / FF                        +35.2 / +13.4       +33.6 / +13.3
Setup, shift, SS / FF                      met                 +4,687.7 / +5,284.7
Hold, shift, SS / FF                       met, +13.4 at FF    +33.6 / +13.3
Scan enable hold, SS / FF                  +69.2 / +20.8 [1]   +111.2 / +41.3
Forward / backward loop, SS                n/a                 +79.1 / +78.8
SRAM read setup, SS                        n/a                 +150.3
Clock latency, SS                          277                 254
Clock skew over the registers, SS / FF     45.3 / n/a          44.6 / 29.9
Port skew                                  26.2 [1]            26.1
SRAM clock offsets, SS                     -37.5 to -28.7 [1]  -14.7 to -9.3
SRAM clock offsets, FF                     -26.0 to -17.6 [1]  -16.9 to -7.0
Static IR drop                             1.56% [1]           1.40% (9.8 mV)
Power of the workload, TT                  40.95 mW            46.22 mW
Leakage at TT 25 C                         0.5428 mW           0.6425 mW
Leakage of standard cells                  0.0272 mW           0.1269 mW
Placed cells                               48,065              51,375
Cell area                                  6,913 um2           7,198 um2
Utilization with the SRAMs, routed         48.1%               49.6%
Global-route overflow at placement         0                   0
Vt RVT / LVT / SLVT, routed                71.4 / 24.8 / 3.8%  49.4 / 29.4 / 21.1%
DRC violations, router and deck            0, 0                0, 0
Line and branch coverage                   99.4 / 99.3%        99.4 / 99.3%
Mutants caught, all / control              100 / 80%           96.7 / 90%
=========================================  ==================  ==================

[1] R15 gives these for the handed-off ``15_scan_enable`` of ``ifec``.

The cells of the routed block by region and flavour, from the Vt report of
``11_final``, are given in the following table. The RVT cells of the arrays
are mask and feed cells, which keep their synthesized flavour, and hold
cells, which the plan keeps at RVT wherever they stand (870 of them in the
compare class of the loops).

==============  ======  ======  ======  ======
Region          RVT     LVT     SLVT    Total
==============  ======  ======  ======  ======
Input strip     1,368   29      2       1,399
Output strip    2,356   175     2       2,533
Register file   298     6       1       305
Forward array   1,668   6,856   5,145   13,669
Backward array  3,846   7,098   5,712   16,656
Combine         9,392   80      0       9,472
No region       5,948   805     0       6,753
Spares          518     70      0       588
Total           25,394  15,119  10,862  51,375
==============  ======  ======  ======  ======

The SRAM read path carries the kit-ratio derate (``fakeram7_64x256``
340.1 ps from clock to output at SS, against 239.8 ps at a 10% derate) and
keeps +150.3 ps before recovery. The worst setup path is a forward branch
metric register into the holding registers (+49.6 ps); the worst hold path
is in the forward loop (``g_hold.held_metric[44]`` to ``metric[44]``,
+14.9 ps in ``func``), and in ``shift`` at an SI pin of the combine
(+13.3 ps). The scan enable's worst pin at FF has +41.3 ps behind three
hold cells. These come from ``make worst-paths SCAN_ENABLE_TIMED=1`` on the
sign-off run. The SRAM clock offset windows, derived from this block's SRAM
paths, run from -21 to +31 ps at FF at their narrowest, and every offset lies
4.1 ps or more inside its window.

The leakage at TT 25 C splits into 0.5156 mW for the four SRAMs and
0.1269 mW for the standard cells, of which the SLVT cells leak 0.1136 mW
and the 588 spares 0.14 uW. A lane of 56 such slices would leak 36.0 mW,
against 34.7 mW for 64 slices of ``ifec``'s spared base before recovery and
33.8 mW for 64 handed-off slices of release 2.1. The fast grade's recovery
is still to come.

The own checks on the routed block passed: scan shift through 16 chains,
the four-state reset on the RTL and on the netlist with the patched reset
bench, the Vt mix (SLVT 21.1%, RVT 49.4%), the floorplan rules, clock skew
and SRAM windows, the spares (42 groups, 588 cells, 14.3 um at most in the
20 um zones and 25.4 um in the arrays and the combine, on ``6_spares`` and
``11_final`` alike), the overflow, the wrapper run (``bench_top: ifec_fast
at ifec_tb.dut.top_probe``) and the abstract against ``ifec``'s (161 pins
and 1,178 shapes equal). Hold cells number 4,403, of which 2,470 serve SI
pins and 800 the SRAM inputs.

The nine planted faults of ``signoff/ifec_fast.toml`` run at a release
only. Each was planted by hand in a copy of the project on this build and
made its check fail with the expected message.

A clean clone of commit 333f592 ran ``.ci/run`` with an empty environment
(27 checks passed, 0 failed, 11 minutes) and then ``make DESIGN=ifec_fast
gds`` with 8 threads, which gave ``6_spares.def`` and ``11_final.def``
byte-identical to this build's (MD5 5e7dea65... and 4e5e65e5...).

4 Releases 2.1 kept
===================

The fast grade added two options to the shared layout scripts (a level's
pin placement and SRAM channel bands in the floorplan, LVT by slack in the
Vt plan), which ``ifec`` and ``ifec64`` do not set. After them ``make
metal-eco`` and ``make DESIGN=ifec64 leakage`` rebuilt both levels, and
``make check-ifec-layout`` and ``make check-ifec64-layout`` found their
release DEFs byte-identical (SHA-256 341b55a9... and cbb4c229... for
``ifec``'s ``15_scan_enable.def`` and ``16_metal_eco.def``, whose MD5 sums
equal R17's).

5 Not checked
=============

The mutant survivors of the fast grade's draw are numbers 24 (a valid flag
of forward unit 17), 98 (the control's write request) and 105 (the
combine's held half-merge), within the bars; the bench has no test that
catches them, and they were not compared with the unmutated design. The
DRC deck ran on 61 of the die's 304 windows, and no other draw was run.
The SRAM paths rest on the typical view with the kit-ratio derates, so
they stay estimates. The leakage recovery, the hand-off views other than
the abstract, the read paths after recovery (S-3) and the lane leakage
after recovery (S-5) are not done. The release bars of the sign-off
command (``--release``) were not run on the fast grade.
