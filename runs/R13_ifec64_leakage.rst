.. ============================================================================
.. R13_ifec64_leakage.rst: last overflow attempt and leakage recovery of ifec64
.. ============================================================================

R13 Last overflow attempt and leakage recovery of ifec64
========================================================

Run R13 made the last attempt at the global-route overflow of ``ifec64``
(design review P-14), from the hold-cell counts and the congestion map of
R12 (P-19 and P-20), and recovered the leakage of the routed block by
threshold swaps alone. All builds ran on the frozen RTL of 969cbc8 and the
frozen outline, with 8 threads. Slacks are in ps, and flow figures come
from the flow's own timing with extracted parasitics
(``reports/10_eco.corners.rpt``). The builds are the following.

==========  =======  ==========================================================
Build       Commit   Layout settings
==========  =======  ==========================================================
R12         fc47412  frozen floorplan, 20 ps of extra hold uncertainty at the
                     SRAM clock pins (``constraints/ifec64_layout.sdc``)
Trial H     f50189c  register file and AXI4-Lite pins at the north-west
                     (``regs_span {8.6 64.6}``), combine up to the north edge,
                     extra SRAM hold uncertainty dropped
Build S     4c97f59  R12's floorplan with the extra SRAM hold uncertainty
                     dropped alone
Released    1a007f2  R12's settings again; ``11_final.def`` byte-identical to
                     R12's
==========  =======  ==========================================================

1 Hold cells by place and endpoint group
========================================

``make DESIGN=ifec64 hold-buffers`` counts the hold cells of a routed DEF
by place and by the pins they serve. The channel is the gap between the
two SRAM columns, x 98.0 to 124.0 um, up to y 96.6 um. The counts of R12
(``11_final.def``) and of trial H are given in the following table.

==================  ========  ========  ========  ==========  ===========  ========  ========
Build, place        Scan in   Scan en.  SRAM in   Func. D     Logic        Mixed     Total
==================  ========  ========  ========  ==========  ===========  ========  ========
R12, SRAM channel   9         0         1,653     2           58           3         1,725
R12, backward       1,013     0         0         111         34           20        1,178
R12, combine        305       0         0         29          1            1         336
R12, elsewhere      262       4         6         23          80           0         375
R12, total          1,589     4         1,659     165         173          24        3,614
H, SRAM channel     8         0         1,038     0           56           0         1,102
H, backward         920       0         0         315         145          73        1,453
H, combine          285       0         0         393         120          3         801
H, elsewhere        256       0         5         63          120          0         444
H, total            1,469     0         1,043     771         441          76        3,800
==================  ========  ========  ========  ==========  ===========  ========  ========

On R12 the SRAM inputs take 1,659 cells, about three on each of the 552
input pins, and all but six of them stand in the channel. Their cause is the SRAM's flat hold requirement of 50 ps,
the SRAM clocks' lag of 18.5 to 24.4 ps behind the mean register arrival
at FF, and the 20 ps of extra hold uncertainty at the SRAM clock pins. The
first two are the macro's view and the leaf-net taps that the SRAM windows
need (section 14.9 of the specification); the margin was judged by the
windows. The scan-in cells stand inside the regions of the chains they
serve, 1,013 of them in the backward array, and do not reach the channel.

2 Trial H and build S
=====================

The changes of trial H, and what each measured, are given in the
following table. Overflow is in tracks at global route, at placement
(``7_groute``), after the clock trees (``9_route``) and after the hold
cells (the reroute of ``9_route``), by place: backward array, combine and
register file, SRAM channel, elsewhere.

==================================  ======================  ======================  ============
Figure                              R12                     Trial H                 Build S
==================================  ======================  ======================  ============
Overflow at placement               36 (27, 9, 0, 0)        21 (17, 1, 0, 3)        not counted
Overflow after the clock trees      12 (1, 11, 0, 0)        49 (39, 6, 1, 3)        not counted
Overflow after the hold cells       23 (2, 11, 10, 0)       30 (25, 2, 2, 1)        not counted
Ungated ``clk`` registers at SS     260.8 to 313.3 ps       281.1 to 366.6 ps       not read
(estimate before the gate lift)
Clock gates lifted                  3                       0                       not read
Hold cells, SRAM inputs / D pins    1,659 / 165             1,043 / 771             not counted
Setup SS after the tree repair      +36.0                   -57.8                   +21.7
Setup SS / hold FF after the ECO    +32.0 / +12.0           +20.7 / +11.9           +17.3 / +10.1
==================================  ======================  ======================  ============

Trial H took the overflow column at x 149 um away (one edge is left at
x 152 um, y 171 um) and cut the overflow at placement from 36 to 21
tracks. Without the extra SRAM margin the hold cells on SRAM inputs fell
by 616 and the channel kept 2 tracks of overflow against 10. But with the
register file's clock sinks in the north-west corner the ``clk`` tree came
out with its ungated registers spread over 85 ps at SS, against 52, so
that no gate branch came after the latest ungated register and none was
lifted. The backward array's gated registers then clocked late against the
combine and the backward branch-metric registers: setup after the tree
repair was -57.8 ps, hold repair put 771 cells on D pins against 165, and
the overflow after the clock trees rose to 49 tracks, 39 of them in the
backward array (``runs/R13_trial_h_congestion.png``). Setup after the ECO
was 11.3 ps worse than R12's.

.. image:: R13_trial_h_congestion.png
   :width: 600

The layout of trial H, with its cells coloured by region, shows the
register file on the north edge above the north-west corner
(``runs/R13_trial_h_layout.png``).

.. image:: R13_trial_h_layout.png
   :width: 600

Build S kept R12's placement (its ``6_place.def`` is byte-identical to
R12's) and its tree before repair (setup -9.3 ps at SS, as R12), and
dropped only the extra SRAM margin. Its setup
repair after the tree resized 6,435 cells in its first pass against R12's
6,402, since the repair also weighs hold, and then took another course:
setup after the ECO was +17.3 ps against +32.0 ps. Its overflow and hold
cells were not counted before the build was replaced.

The sign-off runs of section 4 ran on the released build at commit
1e372c9; commit 156da5d, which adds the class counts to the leakage stage,
rebuilt ``13_leakage.def`` and ``13_leakage.v`` byte-identical.

Neither build met the bar of setup at SS within a few ps of R12's, so
neither was adopted. The register file stays at the north centre and the
SRAM margin at 20 ps (``flow/ifec64/config.tcl``,
``constraints/ifec64_layout.sdc`` and section 14.10 of the
specification). The released layout is R12's, rebuilt byte-identical from
the committed files. P-14 stays open as ``ifec64_overflow`` in
``signoff/pending``, with R12's figures (36, 12 and 23 tracks), and no
further attempt follows. The overflow moves between the backward array,
the north edge and the SRAM channel as each is relieved; its cause is the
2,048-wire candidate-sum bus that leaves the backward array westward into
the combine.

3 Leakage recovery
==================

Stage ``13_leakage`` (``make DESIGN=ifec64 leakage``) swaps flavours on the
routed block ``11_final`` by setup slack, SLVT first, with floors of 20 ps
setup and 10 ps hold at SS and FF in both modes, and undoes each step's
swaps on every path that falls below a floor (section 14.13 of the
specification). Its log reads:

.. code-block:: text

   ECO candidates: 86606, clock cells kept: 406
   ECO floors: setup 20.0 ps, hold 10.0 ps
   ECO swapped L to R    23957
   ECO swapped SL to R    2189
   ECO swapped SL to L    6359
   corner ss  setup worst     20.0 ps  failing     0  total       0.0 ps
   corner ss  hold  worst     37.4 ps  failing     0  total       0.0 ps
   corner ff  setup worst    387.5 ps  failing     0  total       0.0 ps
   corner ff  hold  worst     12.2 ps  failing     0  total       0.0 ps

The flavours by region before (``reports/11_final.vt.rpt``) and after
(``reports/13_leakage.vt.rpt``) are given in the following table, as
SLVT / LVT / RVT cells.

==========  =======  ======================  ======================
Region      Cells    Routed (R12)            Recovered
==========  =======  ======================  ======================
input       1,250    1 / 19 / 1,230          1 / 19 / 1,230
output      2,453    2 / 22 / 2,429          2 / 22 / 2,429
regs        234      1 / 4 / 229             1 / 4 / 229
forward     23,770   2,168 / 21,350 / 252    1 / 11,587 / 12,182
backward    30,011   6,405 / 18,695 / 4,911  24 / 11,672 / 18,315
combine     20,836   0 / 170 / 20,666        0 / 169 / 20,667
none        8,458    0 / 1,504 / 6,954       0 / 693 / 7,765
total       87,012   9.9% / 48.0% / 42.1%    0.0% / 27.8% / 72.2%
==========  =======  ======================  ======================

By class of the ACS threshold plan, as SLVT / LVT / RVT cells:

===================  =======  ======================  ======================
Class                Cells    Routed (R12)            Recovered
===================  =======  ======================  ======================
forward state        512      512 / 0 / 0             0 / 492 / 20
forward butterfly    10,805   0 / 10,805 / 0          0 / 4,970 / 5,835
forward compare      11,003   1,655 / 9,348 / 0       0 / 5,481 / 5,522
forward mask         675      0 / 675 / 0             0 / 410 / 265
forward feed         392      0 / 392 / 0             0 / 183 / 209
backward state       512      512 / 0 / 0             12 / 483 / 17
backward butterfly   10,538   0 / 10,538 / 0          0 / 4,957 / 5,581
backward compare     11,799   5,891 / 5,859 / 49      10 / 5,743 / 6,046
backward mask        782      0 / 782 / 0             0 / 431 / 351
backward feed        511      0 / 511 / 0             0 / 264 / 247
===================  =======  ======================  ======================

Both bars hold with room: SLVT 0.0% (at most 28%) and RVT 72.2% (at
least 30%). ``make DESIGN=ifec64 check-vt-mix`` passes on the recovered
netlist. The clock buffers stay LVT and the hold cells RVT.

4 Sign-off of the recovered block
=================================

``signoff run signoff/ifec64_leakage.toml -j 8`` signed off
``13_leakage`` in modes ``func`` and ``shift`` at SS, TT and FF in 26
minutes, with every check passing except ``record``, which had no row for
the new configuration yet. A second whole run with ``--record`` (25 minutes) wrote its 14
figures to ``runs/signoff.csv``, and its lines include:

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 413 s
   PASS  electrical   13 of 13 items passed, 756 s
   PASS  slack        36 of 36 items passed, 762 s
   PASS  power        4 of 4 items passed, 844 s
   PASS  ir           2 of 2 items passed, 1316 s
   PASS  clocks       16 of 16 items passed, 1438 s
   PASS  drc          3 of 3 items passed, 1488 s
   N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_codeword_cycles=31 bench_latency_cycles=37 synth_cells=75235
     die_area_um2=39576 core_area_um2=37865 cell_area_um2=12324 wire_length_um=8.8034e+05
     power_mw=63.571 period_ns=1.2048 setup_slack_ns=0.022526 hold_slack_ns=0.012068
     timed_endpoints=51680 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ifec64_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults,
     record

The ``frozen`` check compares the recovered DEF with ``11_final.def``:
no cell added, moved or removed, 32,505 cells resized to another flavour,
the clock tree, ports, pins, pin order, outline and every wire and via on M1 to M9
unchanged. The two faults of the configuration are planted only at a
release (R14).

The main figures of the routed block (R12's release run, whose DEF is
byte-identical to the released build's) and of the recovered block are
given in the following table.

=========================================  ====================  ====================
Item                                       Routed (R12)          Recovered (R13)
=========================================  ====================  ====================
Setup, func, SS / TT / FF                  +53.8 / +334.2 /      +22.5 / +334.2 /
                                           +426.4                +418.2
Hold, func, SS / TT / FF                   +30.4 / +18.3 /       +37.3 / +23.2 /
                                           +11.6                 +12.1
Scan enable hold, shift, SS / FF           +107.7 / +50.8        +106.3 / +51.2
Scan enable setup, shift, SS / FF          +4,213.0 / +5,102.8   +4,212.6 / +5,103.4
Clock skew, port skew ``clk``, SS          35.9, 18.5 ps         35.9, 18.5 ps
Static IR drop, worse rail                 1.47% (10.3 mV)       1.42% (10.0 mV)
Power, workload at TT                      65.03 mW              63.57 mW
Routing, DRC, LVS                          0, 0, pass            0, 0, pass
=========================================  ====================  ====================

Leakage at TT 25 C, from the power reports of the two runs split by
``scripts/leakage_split.py``, is given in the following table.

==============================  ==========  ==========  ==========
Database                        Cells       SRAMs       Total
==============================  ==========  ==========  ==========
Routed, ``11_final`` (R12)      0.1231 mW   0.5156 mW   0.6387 mW
Recovered, ``13_leakage``       0.0290 mW   0.5156 mW   0.5446 mW
==============================  ==========  ==========  ==========

The recovery cuts the standard-cell leakage by 76%. The four SRAMs,
whose view is typical only, hold 95% of the recovered block's leakage, so
the block's total falls by 15%.

The worst path of each group of the recovered block, from ``make
DESIGN=ifec64 worst-paths SIGNOFF_OUT=... SCAN_ENABLE_TIMED=1`` on the
first run's database, parasitics and constraints, is given in the
following table (slack in ps).

==============  =======================  =====================================================  =======
Check           Group                    Endpoint                                               Slack
==============  =======================  =====================================================  =======
setup SS        forward ACS loop         ``u_ifec.u_forward.metric[419]``                       30.7
setup SS        backward ACS loop        ``u_ifec.u_backward.metric[38]``                       32.6
setup SS        forward branch metrics   ``u_ifec.u_forward.metric[301]``                       35.4
setup SS        backward branch metrics  ``u_ifec.u_backward.metric[351]``                      22.5
setup SS        SRAM write               ``u_ifec.u_store.u_bank1_high.u_macro/wd_in[212]``     562.4
setup SS        SRAM read                ``u_ifec.u_store.g_full_read.rebased[272]``            146.0
setup SS        combine                  ``u_ifec.u_combine.stage3[72]``                        55.2
hold FF         forward ACS loop         ``u_ifec.u_forward.metric[315]``                       34.4
hold FF         backward ACS loop        ``u_ifec.u_backward.metric[380]``                      38.1
hold FF         SRAM write               ``u_ifec.u_store.u_bank1_low.u_macro/wd_in[26]``       38.2
hold FF         combine                  ``u_ifec.u_combine.stage2[627]``                       22.5
hold FF         AXI ports                ``u_ifec.u_regs.write_index[0]``                       15.9
shift hold FF   all paths                ``u_ifec.u_input.g_slot[0].entry[89]/SI``              12.1
shift hold FF   scan enable              ``u_ifec.u_store.write_metric[70]/SE``                 51.2
shift hold SS   scan enable              ``u_ifec.u_store.write_metric[70]/SE``                 106.3
shift setup SS  scan enable              ``u_ifec.u_backward.best_metric[1673]/SE``             4,212.6
==============  =======================  =====================================================  =======

The recovery spent the setup slack of the arrays down to the floor: the
worst setup path at SS is now a backward branch-metric path (+22.5 ps),
and sign-off reads it 2.5 ps better than the flow's extraction (+20.0).
The worst hold at FF is along a scan chain (+12.1 ps), and the scan
enable pins keep 51.2 ps at FF, above the 10 ps aimed at.

5 Not done
==========

- Build S's overflow and hold cells were not counted: its build folder was
  replaced by the released build before the counts were made.
- Trial H was rebuilt once from its commit, for its pictures and counts,
  after its first build folder had been overwritten; the rebuild gave the
  same overflow (21, 49, 30) and slacks (+20.7, +11.9) as the first.
- The leakage figures rest on the typical-only SRAM view, and the SRAMs'
  share was not recovered, since the kit has one flavour of the macro.
