.. ============================================================================
.. R10_ifec64_trial.rst: first placed trial of the 64-unit derivative
.. ============================================================================

R10 First placed trial of ifec64
================================

The derivative ``ifec64`` was taken from its first simulation to a placed and
globally routed trial at the real clock, with ``make DESIGN=ifec64 THREADS=8
groute`` on the trial outline. Each trial took two to five minutes from
synthesis to global route, so the floorplan and the RTL were revised from
the worst paths and the congestion of each trial. The figures below come
from the build of commit 57bf45b unless a row names another. Slacks are at
SS with ideal clocks, 5% OCV and the locked uncertainty, in ps.

1 Function
==========

The 64-unit case had never been simulated. It failed to build in Verilator
(``BLKANDNBLK`` on the read register of ``ifec_metric_store``, where state 0
was driven by an assignment and states 1 to 63 by a clocked block), so no
sign-off bench run at 64 units could start; the four-state simulator had
only warned. With that fixed (commit cfb1ffd), the twelve runs pass at both
sizes on one testbench, which takes its size from each level's design JSON.

.. code-block:: text

   ifec64  PASS  bench  16 of 16 items passed   bench_codeword_cycles=31 bench_latency_cycles=37
   ifec    PASS  bench  16 of 16 items passed   bench_codeword_cycles=62 bench_latency_cycles=65

No read came before its write at the closest spacing, so the backward pass
needed no later start (section 14.2 of the specification). The 32-unit
netlist stayed byte-identical to release 1.1's through every RTL change, and
the equivalence check proved the two equal register by register
(``make equiv-netlist``, mode strict).

Mutants and coverage at 64 units (``--only coverage,mutants``, 8.5 minutes
at 4 threads) passed their bars, with survivors 17, 25 and 99 at 64 units
(23 before the combine change renumbered it), which change no port value
that the interface defines.
At 32 units 30 of 30 mutants and 16 of 20 control mutants were caught, with
99, 102, 104 and 108 surviving as before.

2 Size
======

The cell counts at each step are given in the following table.

======================================  ========  ===========
Netlist                                 Cells     Flip-flops
======================================  ========  ===========
First synthesis at 64 units (cfb1ffd)   72,419    8,903
Synthesis with the combine change       74,996    9,927
Placed, standard cells without taps     81,778
======================================  ========  ===========

3 Trials
========

The trials that decided the floorplan and the RTL are given in the
following table. Overflow is in tracks at global route, in the whole block
and in the backward array.

==  =====================================================  ==========  ==========  ========  ========
#   Change                                                 Placement   Global rt.  Overflow  Backward
==  =====================================================  ==========  ==========  ========  ========
1   Full-height strips, arrays 52.8 and 51.4 um wide       -476.5      -409.1      168       110
2   Corner strips, arrays 58.8 and 59.2 um wide            -104.9      -84.7       39        30
3   Threshold-voltage plan by stage                        -4.0        -10.7       86        79
4   Arrays at 57%, 6 um band at 50% by the combine edge    -97.2       -63.9       13        1
5   Control left to the placer                             -89.9       -19.5       4         3
6   Combine stage 2 without its max level (RTL)            -128.4      -23.0       12        2
7   Arrays at 52%, 8 um band at 40%                        -87.4       -48.3       1         0
8   Band partial only, removed before legal placement      -84.1       -51.9       2         0
9   Forward branch-metric registers in the forward region  +0.8        -0.4        10        0
==  =====================================================  ==========  ==========  ========  ========

Trial 1 kept the full-height strips of ``ifec``. The arrays got columns of
51 to 53 um, under the 57 um that the plan asked for, and the backward array
overflowed by 110 where its candidate sums turn west into the combine, 96 of
them in its westmost 3 um. The worst path ran from ``u_control.slot`` to
itself through a cell that the output region had claimed at the east edge,
across the die and back. The corner strips of trial 2 gave each array 59 to
60 um and the backward array a longer edge with the combine.

The plan of trial 3 put the loop on SLVT and LVT by stage, which closed the
loops with over 120 ps, but shifted the placement so that the backward array
overflowed by 79 at that edge. The band of trial 4 and the looser arrays of
trial 7 cleared it. In trials 4 and 5 the worst path ran from the read
register in the SRAM channel into stage 2 of the combine (-63.9 ps at global
route, with about 300 ps of wire), which the RTL change of trial 6 removed.
Trials 5 to 8 left the branch-metric registers of the forward array into
its state registers as the worst group: they drive every unit of the array
through a fan-out tree of five or six repeaters, and the placer had put
them beside the input strip, so that the tree spanned the whole column.
Trial 9 puts those registers and their cones in the forward region, where
the trees start inside the array, and the group gains 170 ps. The same for
the backward branch-metric registers crowded the north edge, where their
input from the west crossed the register file (17 overflow there, 7 in the
backward array), so they stay free.

Four changes were tried and dropped. Read registers in the combine region
(605 overflow) or in a region at the north end of the channel (309 with
their logic, 1,098 without) crowded the channel's mouth. Copies of the
branch-metric registers for each quarter of an array, in the RTL, made the
placement worse (-141.8 and -50.1 ps, 33 overflow in the backward array),
because the copies stayed beside their common source logic. Branch-metric
registers on LVT moved the placement to -431.9 ps. Planning the buffers of
every net anew in placement repair gave -160.7 and -99.3 ps, and letting
timing repair copy registers changed nothing. The RTL and settings of those
trials were not committed.

4 Timing
========

The worst setup paths of each group at SS are given in the following
table, from the stage reports ``6_place.acs_groups.rpt`` and
``7_groute.acs_groups.rpt``.

==========================  =========  ============  ========================================
Group                       Placement  Global route  Worst path, global route
==========================  =========  ============  ========================================
Block                       +0.8       -0.4          ``u_combine.tag_slot[0]`` to
                                                     ``u_store.g_full_read.rebased[440]``
Forward ACS loop            +133.4     +117.6        ``metric[441]`` to ``metric[183]``
Backward ACS loop           +112.6     +81.9         ``metric[280]`` to ``metric[51]``
Forward branch metrics      +137.9     +119.0        ``source_half[0]`` to ``metric[353]``
Backward branch metrics     +44.5      +54.5         ``mask[0]`` to ``metric[387]``
==========================  =========  ============  ========================================

The target of -60 ps is met at placement and at global route. The worst
path of the block at global route runs from the combine's tag register to
the read registers in the SRAM channel, whose bank select it drives.

5 Congestion
============

Global route uses the layers given in the following table.

=====  =========  ======  ========
Layer  Direction  Usage   Overflow
=====  =========  ======  ========
M2     H          23.9%   4
M3     V          32.4%   0
M4     H          41.4%   4
M5     V          26.0%   0
M6     H          32.9%   2
M7     V          13.6%   0
=====  =========  ======  ========

``make check-overflow`` counts the overflow by region: none in either array,
the combine or the strips, 7 over the east end of the register file on the
north edge, and 3 outside every region, in the SRAM channel beside the pins
of the upper west SRAM. The
congestion map below shows each global-route cell by the fuller of its
directions (blue empty, red at capacity, white over), with the regions and
SRAMs outlined. The SRAMs read red because only M5 to M7 cross them.

.. image:: R10_ifec64_congestion.png
   :width: 600

The layout picture shows the placed trial with its cells coloured by region.

.. image:: R10_ifec64_layout.png
   :width: 600

6 Power and IR drop
===================

``make DESIGN=ifec64 power-estimate`` simulated the placed netlist on the
64-unit workload (24 codewords, 1,031.8 ns) and read the activity of all
11,047 state pins on the database with global-route parasitics, at TT 25 C.

.. code-block:: text

   Internal               28.748
   Switching              19.914
   Leakage                 0.634
   SRAM allowance         12.000   4 SRAMs at 3.0 mW
   Total                  61.297
   IR drop                    mV        %  limit %
   VDD                     13.03    1.862      3.0
   VSS                      9.63    1.375      3.0

On release 1.1 the same script read 39.1 mW at global route and 41.1 mW on
the final layout, against sign-off's 40.8 mW, so the derivative should draw
about 64 mW once its clock tree is built. Its drop at global route lies
below sign-off's on the routed block, by 1.29 times on VDD and 1.53 on VSS
on ifec, mostly because the clock buffers are not yet placed. Scaled by
those ratios, the routed derivative would drop about 2.4% on VDD and 2.1%
on VSS, inside the 3% limit. The worst drop sits at the south end of the
backward array; on trial 8 it sat at the north end of the forward array
(2.15% and 1.60% at global route). The first figure, 60.0 mW on an earlier
trial's database, set the mesh pitch at 20.88 um.

7 Threshold voltage
===================

The cells of the placed trial by region and flavour are given in the
following table (``6_place.vt.rpt``).

========  =======  =======  ======  =======
Region    RVT      LVT      SLVT    Total
========  =======  =======  ======  =======
input     1,167    0        0       1,167
output    2,344    0        0       2,344
regs      224      0        0       224
forward   90       21,559   1,866   23,515
backward  3,619    17,809   6,640   28,068
combine   20,157   0        0       20,157
none      5,006    1,297    0       6,303
Total     32,607   40,665   8,506   81,778
Share     39.9%    49.7%    10.4%
========  =======  =======  ======  =======

The array cells by class are given in the following table.

==================  ======  =======  ======
Class               RVT     LVT      SLVT
==================  ======  =======  ======
forward state       0       0        512
forward butterfly   0       10,887   0
forward compare     0       9,518    1,354
backward state      0       0        512
backward butterfly  0       10,265   0
backward compare    0       5,399    6,128
==================  ======  =======  ======

The loops close with over 80 ps at 10.4% SLVT and 39.9% RVT, well within
the limits of 28% and 30%. The RVT cells of the backward region are its
candidate registers and their logic, which the plan leaves as synthesized,
and those of the forward region its branch-metric registers. The compare
cells take SLVT in order of slack up to the 12% target, so the array with
the tighter loop, here the backward one, takes most of it.

8 Checks
========

The floorplan and scan rules (``make DESIGN=ifec64 check-floorplan`` on
6_place.def) passed: trial outline by the 46% rule, aspect 1.2502, placed
utilization 47.5%, four SRAMs with their orientations and channel, no cell
in a keep-out, every pin on its edge, 1,157 reserved M7 tracks, 16 chains
with one on ``aclk``. The constraint, macro and supply checks found no
fault, and early sign-off on the placed DEF passed its checks.

9 Not run
=========

The trial has no clock tree, routing, extraction or sign-off of its layout,
and no hold figure. Power and IR drop are estimates of a project script,
before a clock tree, on the SRAM's typical-only view. The outline is a trial
and not frozen. The flow of ``ifec`` was rebuilt at the head and signed off
with its three configurations separately (run record R11).
