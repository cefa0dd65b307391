.. ============================================================================
.. R12_ifec64_full_pass.rst: first full pass of ifec64 on its frozen outline
.. ============================================================================

R12 First full pass of ifec64
=============================

The derivative ``ifec64`` was taken through its last RTL change, the RTL
freeze, its frozen outline and every layout stage to GDS, and through three
whole sign-off runs in both modes, the last of them a release run. The
layout figures below come from the build of commit fc47412 with 8 threads
(``make DESIGN=ifec64 THREADS=8 build/ifec64/11_final.gds
build/ifec64/7_groute.odb``), and the sign-off figures from ``signoff run
signoff/ifec64.toml --record -j 8`` on that build, unless a row names
another. Slacks are in ps.

1 Last RTL change and freeze
============================

The worst path of R10 at global route (-0.4 ps with ideal clocks) ran from
one select register of the combine into the bank select of the 448 read
registers in the SRAM channel. Commit 969cbc8 gives each quarter of the
word its own copies of the bank and bypass selects, and takes the first two
of the three max levels of the 64-unit combine stage 3 from six comparisons
side by side (``largest4``), which was the next worst path (-60.9 ps at
global route). The results at that commit are given in the following
table.

================================================  =================================
Check                                             Result
================================================  =================================
Bench, both levels                                16 of 16 items pass each
``ifec64`` coverage                               passes its bars
``ifec64`` mutants, all / control                 28 of 30 / 19 of 20 caught
``ifec`` mutants, all / control                   30 of 30 / 16 of 20, as before
``ifec64`` synthesized netlist against the RTL    equivalent (exit 0)
32-unit netlist                                   byte-identical to release 1.1's,
                                                  md5 c8c699e3...; equivalent to it
                                                  register by register (strict)
``make check-largest4``                           0 of 2^32 inputs differ; 357,908,480
                                                  differ on the swapped variant
================================================  =================================

At the clock-tree stage no path failed at SS with propagated clocks (the
worst had +36.0 ps), so no further RTL change was made, and the RTL is
frozen at 969cbc8. Later commits leave the RTL as it is; synthesis of the
final build gave the same 32-unit netlist (md5 c8c699e3...) and 75,235
cells at 64 units.

2 Frozen outline
================

The floorplan stage derived the outline from the scan-inserted netlist of
969cbc8 by the rule of section 9.1 of the specification, as given in the
following table, and ``flow/ifec64/config.tcl`` now fixes it.

=============================================  ==============================
Item                                           Value
=============================================  ==============================
Cells, synthesized                             75,235, 9,934 flip-flops
Cell area, synthesized                         10,456.0 um2
Cell area, scan-inserted                       11,180.2 um2 (flip-flops at
                                               their scan twin's area)
SRAM, four macros                              6,224.4 um2
Core area at 46%                               37,836 um2
Die height H, from (1.25 H - 4.32)(H - 4.32)   177.87 um
Core, 643 rows of 4,039 sites                  218.106 x 173.610 um,
                                               37,865.38 um2
Die                                            222.426 x 177.930 um
Die area                                       39,576.26 um2
Aspect ratio of the die                        1.2501
Starting utilization of the core               45.96%
=============================================  ==============================

3 Stages
========

The stages of the final build and their times with 8 threads, from the
dates of their logs, are given in the following table. Synthesis ran
beside that of ``ifec`` with 7 threads each.

==============  ========  ===========================================================
Stage           Time      Result
==============  ========  ===========================================================
1_synth         53 s      75,235 cells, 9,934 flip-flops
2_floorplan     5 s       frozen outline, regions, pins, grid, 1,159 reserved M7 tracks
3_scan          8 s       scan flops swapped, Vt plan applied
4_gplace        29 s      global placement
5_stitch        1 s       16 chains, one on ``aclk``
6_place         17 s      port buffers, repair, legal placement
7_groute        12 s      global route of the placement (a side branch)
8_cts           54 s      clock trees, gate lift, SRAM taps, ``aclk`` balance, repair
9_route         42 s      global route, hold repair, detailed route, extraction
10_eco          56 s      three ECO rounds of hold and slew repair, on extraction
11_final        7 s       fill, final netlist and DEF
GDS             21 s      merged with the kit's cell layouts
==============  ========  ===========================================================

The block has 82,181 standard cells without taps once placed and 87,012
once routed, with 387 clock buffers, 7 ``aclk`` delay buffers, 4 SRAM clock
buffers and 3,614 hold buffers. The routed utilization is 49.0%.

4 Clock trees
=============

Before the final build, the clock stage was tried in turn with the changes
of section 14.9 of the specification. Their builds were not kept, and the
figures are those noted from each trial's stage reports when it ran.

====================================================  ============================================
Change                                                Result
====================================================  ============================================
Tree built with the regions in place                  builder's skew estimate 115 ps, leaf buffers
                                                      outside the arrays
Regions lifted while the tree is built                23.8 ps estimated; routed skew 78 ps, the
                                                      gated array registers up to 60 ps late
Gate lift                                             routed skew within the 60 ps limit
``scan_en`` timed from the tree on                    hold repair covers the SE pins at FF; setup
                                                      misses at the 1.2 ns period until its setup
                                                      was made a false path in the layout SDC
Hold repair keeps 50 ps of setup                      the combine's stage 3 no longer loses up to
                                                      48 ps to delay cells on its D pins
SRAM clocks two levels above the leaf nets,           three SRAMs 17 to 28 ps before their
as in ``ifec``                                        windows at FF
SRAM clocks one level above the leaf nets             skew 38.2 (SS) and 29.9 ps (FF); the upper
                                                      two SRAMs 1 to 2 ps before their windows
                                                      at FF
SRAM clocks on the leaf nets (final)                  below
====================================================  ============================================

The skew and insertion delay of the routed trees of the final build, from
``make DESIGN=ifec64 check-clock-skew`` on ``11_final.def`` with
``10_eco.spef``, are given in the following table.

=======  ======  =========  ======  ===========  =======  ======
Clock    Corner  Sinks      Count   Insertion    Mean     Skew
=======  ======  =========  ======  ===========  =======  ======
clk      SS      registers  9,875   263.5-299.0  280.7    35.5
clk      SS      SRAMs      4       317.7-329.3  322.3    11.6
clk      FF      registers  9,875   157.0-184.0  171.7    27.0
clk      FF      SRAMs      4       190.2-196.1  192.7    5.8
aclk     SS      registers  59      299.4-311.3  302.6    11.8
aclk     FF      registers  59      175.7-186.0  178.0    10.3
=======  ======  =========  ======  ===========  =======  ======

The mean ``aclk`` arrival lies 21.8 ps (SS) and 6.3 ps (FF) after the mean
``clk`` arrival. The check passed, with every SRAM clock pin inside its
window. The windows come from this same database, so here they guard
against a pin that a later stage or rebuild moves, as those of ``ifec``
do. The SRAM offsets, the slacks of the SRAM paths and the windows
derived from them (``make sram-paths``, ``make sram-windows``) are in
section 14.9 of the specification. A pin moved one buffer up its tree
stays inside its window (4.0 ps at FF against -19 to 70 ps), and two
buffers up falls outside it (-25.7 ps), which the fault
``sram_clock_on_early_branch`` plants.

5 Timing
========

The worst slack of each group in the flow's own timing, at SS and FF, is
given in the following tables: after the clock trees (``8_cts.groups.rpt``,
propagated clocks on estimated wires) and after the ECO on the routed block
(``10_eco.groups.rpt``, extracted). The branch-metric groups count the
paths from the branch-metric registers into an array's state registers,
and the scan enable group the hold into every SE pin from ``scan_en``,
whose setup the layout constraints leave to sign-off.

=========================  ==========  ==========  ==========  ==========
After the clock trees      Setup SS    Setup FF    Hold SS     Hold FF
=========================  ==========  ==========  ==========  ==========
Block                      +36.0       +385.2      +19.9       +4.3
Forward ACS loop           +104.4      +579.8      +57.3       +27.7
Forward branch metrics     +104.6      +595.4      +113.7      +48.3
Backward ACS loop          +128.3      +589.6      +66.3       +33.0
Backward branch metrics    +98.7       +507.3      +162.8      +77.2
Scan enable pins           n/a         n/a         +50.3       +32.9
=========================  ==========  ==========  ==========  ==========

=========================  ==========  ==========  ==========  ==========
Routed, after the ECO      Setup SS    Setup FF    Hold SS     Hold FF
=========================  ==========  ==========  ==========  ==========
Block                      +32.0       +398.0      +30.7       +12.0
Forward ACS loop           +119.0      +596.0      +58.2       +28.2
Forward branch metrics     +108.7      +596.4      +111.5      +48.4
Backward ACS loop          +120.2      +596.1      +66.7       +33.3
Backward branch metrics    +105.8      +555.2      +155.9      +72.2
Scan enable pins           n/a         n/a         +97.3       +40.8
=========================  ==========  ==========  ==========  ==========

The worst setup path of the routed block runs into the combine's
stage 3 (+32.0 ps), and the read registers of the SRAM channel, the worst
path of R10, have +88.0 ps. The worst path of each group in sign-off's own
timing is in section 8.

6 Congestion
============

Global route leaves the overflow given in the following table, in tracks
over the capacity that the router keeps after its reserve for pin access.
Every such edge still has free tracks, and detailed routing ended with no
violation in every run.

=========================  ==========  ==========  ===========
Region                     Placement   Trees       Trees, hold
                                                   buffers
=========================  ==========  ==========  ===========
Backward array             27          n/a         2
Combine                    4           n/a         4
Register file              3           n/a         5
Outside the regions        2           n/a         12
Forward array and strips   0           n/a         0
Total                      36          12          23
=========================  ==========  ==========  ===========

``make check-overflow`` fails on the backward array at placement, and on
the report of the reroute after hold repair. The 12 tracks of the first
route after the trees were counted in the route's own log only. At
placement M2 holds 10 of the tracks, M3 12, M4 4, M6 1 and M7 9. After the
hold buffers, 10 edges form a column at x 149 um and y 165 to 177 um,
where the candidate sums from the backward array's top rows run west into
the combine's top row past the register file's read-data logic, and most of
the rest lie in the SRAM channel at x 117 um and y 71 to 79 um. The changes
tried on this outline are given in the following table. A, F and G ran on
earlier builds of the same outline and RTL, whose figures were noted from
their reports; D and E ran from the final build's netlist and settings,
each with its one change in a copy of the placement or floorplan script
that was not committed.

==  ==================================================  =========  =====  =======  =========
#   Change                                              Placement  Trees  Hold     Setup SS,
                                                                          buffers  placement
==  ==================================================  =========  =====  =======  =========
-   Final floorplan                                     36         12     23       +10.7
A   Arrays at 46% with shorter strips                   n/a        n/a    n/a      -231
F   Interface band 16 um                                17         n/a    40       n/a
G   Arrays at 47%, output strip 45 um tall              73         n/a    53       -183
D   Placer's routability target 0.9                     13         59     57       +14.0 (GR)
D2  Placer's routability target 0.8                     25         n/a    n/a      -10.8
E   Register file and north pins 12 um west             14         11     26       +16.3 (GR)
E2  Register file 20 um narrower                        31         n/a    n/a      -7.2 (GR)
==  ==================================================  =========  =====  =======  =========

GR marks a setup figure at global route rather than placement. For F and G
one figure after the trees was noted, without whether it came before or
after the hold buffers; it stands in the column of the hold buffers. No
change reached
zero, and the overflow moved between the backward array, the north edge
and the SRAM channel as each was relieved. Item P-14 stays open in
``signoff/pending`` and the README.

The congestion map of the routed block's global route after the trees and
hold buffers (``make congestion-map CONGESTION_STAGE=9_route``) shows each
global-route cell by the fuller of its directions (blue empty, red at
capacity, white over), with the regions and SRAMs outlined.

.. image:: R12_ifec64_congestion.png
   :width: 600

The same map at placement:

.. image:: R12_ifec64_congestion_placed.png
   :width: 600

The layout picture shows the routed block with its cells coloured by
region. The north-west and south-east corners hold no cell (section 14.4
of the specification gives the measured reason).

.. image:: R12_ifec64_layout.png
   :width: 600

7 Threshold voltage
===================

The cells of the routed block by region and flavour are given in the
following table (``11_final.vt.rpt``).

========  =======  =======  ======  =======
Region    RVT      LVT      SLVT    Total
========  =======  =======  ======  =======
input     1,230    19       1       1,250
output    2,429    22       2       2,453
regs      229      4        1       234
forward   252      21,350   2,168   23,770
backward  4,911    18,695   6,405   30,011
combine   20,666   170      0       20,836
none      6,954    1,504    0       8,458
Total     36,671   41,764   8,577   87,012
Share     42.1%    48.0%    9.9%
========  =======  =======  ======  =======

The array cells by class are given in the following table.

==================  ======  =======  ======
Class               RVT     LVT      SLVT
==================  ======  =======  ======
forward state       0       0        512
forward butterfly   0       10,805   0
forward compare     0       9,348    1,655
forward mask        0       675      0
forward feed        0       392      0
backward state      0       0        512
backward butterfly  0       10,538   0
backward compare    49      5,859    5,891
backward mask       0       782      0
backward feed       0       511      0
==================  ======  =======  ======

``make check-vt-mix`` on the routed netlist gives 9.9% SLVT and 42.1% RVT,
against the limits of 28% and 30%. The four SLVT cells of the strips and
the register file are clock gates of the RTL. The clock buffers are LVT and
the hold buffers RVT. At the clock-tree stage the block had 10.1% SLVT and
40.7% RVT (``8_cts.vt.rpt``).

8 Sign-off
==========

The first whole run, on the build of commit 206d24b, failed one check,
as the following excerpt of its console shows.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 824 s
           fail slew/func/SS: 143 pins over; worst hold26974/Y 0.4403 ns (at most 0.32),
             hold26980/Y 0.3899 ns (at most 0.32)
           fail slew/shift/SS: 143 pins over; worst hold26974/Y 0.4403 ns (at most 0.32),
             hold26980/Y 0.3899 ns (at most 0.32)
   SIGNOFF FAIL ifec64 (not signed off): 28 passed; failed: electrical; not applicable:
     frozen, antenna, rebuilt, levels, record

The worst pin was the output of a delay cell that hold repair after global
route had put on the ``ce_in`` net shared by two SRAMs of one column, a
wire of about 50 um to two macro pins. The ECO of commit fc47412 repairs
the drivers after each hold repair and runs while any pin is over its
limit. The rebuilt block took three rounds and had no pin over, and the
second whole run signed it off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 753 s
   PASS  slack        36 of 36 items passed, 756 s
   PASS  clocks       16 of 16 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1425 s
   figures: bench_codeword_cycles=31 bench_latency_cycles=37 synth_cells=75235
     die_area_um2=39576 core_area_um2=37865 cell_area_um2=12324 wire_length_um=8.8034e+05
     power_mw=65.034 period_ns=1.2048 setup_slack_ns=0.053783 hold_slack_ns=0.011583
     timed_endpoints=51680 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ifec64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run took 29 minutes with 8 cores, and ``--record`` wrote its 14
figures to ``runs/signoff.csv``. Its main figures are given in the
following table.

=========================================  =========================================
Item                                       Sign-off
=========================================  =========================================
Setup, func, SS / TT / FF                  +53.8 / +334.2 / +426.4 ps
Hold, func, SS / TT / FF                   +30.4 / +18.3 / +11.6 ps
Setup and hold, shift, worst               +4,213.0 ps (SS), +11.6 ps (FF)
Clock skew, latency                        35.9 ps, 284.4 ps (``aclk``, SS)
Port skew, ``clk`` / ``aclk``, SS          18.5 / 12.8 ps (limits 60.2 and 120.5)
Clock slew, TT                             30.3 ps (limit 60)
Slew and load                              0 pins over at any corner, either mode
Routing, DRC, LVS                          0 violations, 0 markers judged, pass
Bench, gate-level runs                     16 of 16, 24 of 24
Coverage, lines and branches               99.4% and 99.3%
Mutants caught, all / control              28 of 30 / 19 of 20
RTL and netlist proofs                     9,934 registers and 55 outputs equal
=========================================  =========================================

The worst path of each group in sign-off's timing, re-reported by ``make
DESIGN=ifec64 worst-paths SIGNOFF_OUT=build/signoff/ifec64
SCAN_ENABLE_TIMED=1`` on the run's database, parasitics and constraints,
is given in the following table (slack in ps; the full table with the
largest stage delays is ``reports/worst_paths_ifec64.rst`` of the build).

==============  =======================  =====================================================  =======
Check           Group                    Endpoint                                               Slack
==============  =======================  =====================================================  =======
setup SS        forward ACS loop         ``u_ifec.u_forward.metric[367]``                       133.1
setup SS        backward ACS loop        ``u_ifec.u_backward.metric[184]``                      128.5
setup SS        forward branch metrics   ``u_ifec.u_forward.metric[43]``                        132.4
setup SS        backward branch metrics  ``u_ifec.u_backward.metric[32]``                       117.4
setup SS        SRAM write               ``u_ifec.u_store.u_bank1_high.u_macro/wd_in[212]``     562.4
setup SS        SRAM read                ``u_ifec.u_store.g_full_read.rebased[272]``            146.0
setup SS        combine                  ``u_ifec.u_combine.stage3[72]``                        55.2
hold FF         forward ACS loop         ``u_ifec.u_forward.metric[315]``                       27.7
hold FF         backward ACS loop        ``u_ifec.u_backward.metric[380]``                      32.9
hold FF         forward branch metrics   ``u_ifec.u_forward.metric[385]``                       47.4
hold FF         backward branch metrics  ``u_ifec.u_backward.metric[16]``                       79.0
hold FF         SRAM write               ``u_ifec.u_store.u_bank1_low.u_macro/wd_in[26]``       38.2
hold FF         combine                  ``u_ifec.u_combine.stage2[627]``                       22.5
hold FF         AXI ports                ``u_ifec.u_regs.write_index[0]``                       15.9
shift hold FF   all paths                ``u_ifec.u_backward.metric[294]/SI``                   11.6
shift hold FF   scan enable              ``u_ifec.u_store.write_metric[70]/SE``                 50.8
shift hold SS   scan enable              ``u_ifec.u_store.write_metric[70]/SE``                 107.7
shift setup SS  scan enable              ``u_ifec.u_backward.best_metric[1673]/SE``             4,213.0
==============  =======================  =====================================================  =======

The block's worst setup path at SS runs in the output buffer's counters
(+53.8 ps), and its worst hold at FF along a scan chain (+11.6 ps). The
scan enable pins hold with 50.8 ps at FF, above the 10 ps aimed at.
Sign-off reads setup at SS 21.8 ps better than the flow's extraction
(+32.0 ps) and hold at FF 0.4 ps worse (+12.0 ps).

The project's seven faults of ``signoff/ifec64.toml`` are planted only at
a release, so the run's fault check planted one (``slot_without_reset_rtl``,
caught). A third whole run, ``signoff run signoff/ifec64.toml --release -j
8`` on the same build at commit 9f5460f, with the overflow row in
``signoff/pending``, planted all seven and gave the same figures:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 54 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ifec64: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each fault's command exited 2 and printed its expected line: a skipped scan
flop, the output slot without reset in the RTL and in the netlist, the ACS
cells on SLVT, an SRAM turned by 180 degrees, an SRAM clock on the port net
and an SRAM clock two buffers up its tree.

9 Power and IR drop
===================

Sign-off reads 65.03 mW on the 64-unit workload at TT (test ``workload``,
seed 1, 1,031.8 ns): 30.51 mW internal, 21.88 mW switching, 0.64 mW
leakage, and 12.0 mW that the limits state for the four SRAMs. By group
that is 4.35 mW in the clock network, 14.08 mW in registers, 25.04 mW in
combinational cells and 21.55 mW in the SRAMs. Its static IR drop is 1.47%
on VDD (10.3 mV) and 1.30% on VSS (9.1 mV), against the limit of 3%, with
the supplies fed over their M9 pin shapes. The project's estimate of R10 on
the placed trial gave 61.3 mW, a drop of 1.86% and 1.38% at global route,
and about 2.4% and 2.1% scaled to a routed block by the ratios of ``ifec``.
The routed block draws 6% more than that estimate and drops less than
either drop estimate. The project's estimate was not rerun on the routed
block.

10 Own checks
=============

The project's checks on the final build are given in the following table.

===========================================  ========================================
Check                                        Result
===========================================  ========================================
``check-floorplan`` on ``11_final.def``      pass, 0 faults: frozen outline, aspect
                                             1.2501, utilization 49.0%, macros,
                                             channel 25.93 um, 1,159 reserved tracks,
                                             16 chains with one on ``aclk``
``check-vt-mix`` on ``11_final.v``           pass, SLVT 9.9%, RVT 42.1%
``check-scan-shift`` on ``11_final.v``       pass, 16 chains
``check-reset-netlist`` on ``11_final.v``    pass, 0 faults in 255 cycles
``check-reset-rtl``                          pass, 0 faults in 255 cycles
``check-clock-skew``                         pass (section 4)
``check-overflow``                           fail at placement (36) and after the
                                             hold buffers (23)
``check-largest4``                           pass
===========================================  ========================================

11 ifec at the head
===================

The derivative's changes to shared flow files leave ``ifec`` as it was.
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on the build of
commit e77a1f4, whose flow files are those of fc47412, and rebuilt ``ifec``
from synthesis through the leakage recovery, the scan-enable stage and the
views in 8 minutes, then signed off its three configurations in 53
minutes:

.. code-block:: text

   25 passed, 0 failed
   SIGNOFF PASS ifec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec_leakage: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec_scan_enable: 31 passed; not applicable: antenna, rebuilt, levels

The synthesized netlist is byte-identical to release 1.1's (md5
c8c699e3...), and the hand-off netlist, SPEF, LEF, both SDC files, the four
Liberty models and the Vt-mix report have the checksums of R09's views. The
GDS differs from R09's in its checksum; it was not compared shape by shape
in this run. The sign-off figures of the three configurations equal those
of ``runs/signoff.csv``: setup +35.7, +15.2 and +15.2 ps at SS, hold +7.9,
+7.9 and +7.6 ps at FF, 40.84, 40.68 and 40.68 mW.

12 Not run
==========

- The leakage recovery, the scan-enable stage and the hand-off views of the
  derivative were not built; they belong to its closure.
- The DRC deck ran on 83 of the die's 414 windows, as sign-off draws them,
  and ASAP7 has no LVS deck, so the LVS check traced metal and vias to the
  cells' pins. The SRAMs are black boxes, with typical timing only.
- The builds of trials A, F and G and of the clock-stage trials of section
  4 were not kept; their figures are those noted when they ran.
- The overflow of item P-14 is not closed (section 6).
- The scan capture with ``scan_en`` switching while the clocks run was timed
  in mode ``shift`` but not simulated.
