.. ============================================================================
.. R16_metal_eco.rst: CTRL.ENABLE reset to 0 by a metal-only ECO
.. ============================================================================

R16 Metal-only ECO
==================

The change of release 2.1, CTRL.ENABLE resetting to 0, was made on the
spared base of R15 (``15_scan_enable``) in spare cells and metal only, by
``make metal-eco`` on the build of R15, and signed off with
``signoff/ifec_metal_eco.toml`` as it stood at commit ec14326, with
``--record`` and 8 threads, in 731 s. Its
frozen check passed with 0 cells added, moved, removed or resized, 4 nets
routed again, and no change from V4 to M9.

.. code-block:: text

   SIGNOFF PASS ifec_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

1 Derivation and edit
=====================

``make eco-src`` applied the three patches of ``eco/`` to a copy of the
sources (RTL, testbench, four-state reset bench), and ``make eco-synth``
synthesized the copy with the level's own settings. The derivation compared
the next state of each of the 6,526 registers of the two syntheses on 1,024
random patterns, found one changed register, and compared it exactly over
its ten cone inputs. It then found the old function at the register of
``15_scan_enable.v`` and named its nets there. The stage took the nearest
free spare AND2. Its log reads as follows.

.. code-block:: text

   eco_derive: 1 registers whose next state differs on 1024 random patterns: u_regs.ctrl_enable
   eco_derive: u_regs.ctrl_enable: new next state = AND2(old next state, register_reset_copy) on 512 of 1024 input rows; database net _45980_, literal net _08035_
   ECO spare used: spare_g03_and2 AND2x2_ASAP7_75t_R at (124.254, 146.070) um, 5.0 um from u_regs.ctrl_enable: A=_45980_ B=_08035_ Y=u_regs.ctrl_enable_eco_next
   cells added: 0, removed: 0
   ECO nets rerouted: 4: _08035_ _45980_ spare_g03_lo u_regs.ctrl_enable_eco_next
   router violations after the ECO: 0
   ECO routing: 4 nets changed, layers with changed wires or vias: M1 M2 M3 M4 V1 V2 V3

The register file's reset copy is held by a flop with only a QN output, and
its true value is the output of inverter ``_46521_`` (net ``_08035_``),
which the AND2 takes. On M1 only the pads of the new V1 vias on the cells'
pins changed. The equivalence check of the configuration proved the ECO's
netlist equal to the synthesis of the patched copy, and its RTL check equal
to the patched RTL. Rebuilt from its inputs, ``16_metal_eco.def`` came out
byte-identical.

The first sign-off of the ECO failed its frozen check, which counted the
two new VIA12 as changes on M1, where their pads lie; the layer list of the
configuration named M1 as unchanged. The script that lists the changed
layers counted a via on its cut layer only. It now counts the pads too, and
the configuration keeps M5 to M9 and V4 to V8.

2 Patched bench
===============

The patched bench (``eco/02``) fits the new checks into the twelve runs of
the frozen bench. Runs ``axi`` and ``register_reset`` read CTRL as 0 in the
first ``aclk`` cycle after the resets, and every other run writes
ENABLE = 1 there and keeps its checks. ``register_reset`` drops a codeword
offered at the reset value, sweeps a start around the enabling write (the
starts one cycle before and at the write's edge are dropped, the next two
decoded bit-exact), pulses ``aresetn`` alone at pairs 1, 12 and 29 of an
enabled codeword and during its output (the codeword completes, the next is
dropped until ENABLE is written), and sweeps starts around the reset's
entry edge. ``core_reset`` reads CTRL beside CLIP after a core reset, which
must leave it at 1. The workload still gives 62 cycles a codeword and
65 cycles of latency.

Against the frozen RTL the patched bench fails in ``register_reset``,
``axi`` and both ``stress`` runs, first with ``rdata 00000001, expected
00000000``. On the patched copy, coverage reaches 99.4% of lines and 99.3%
of branches, and the mutant draw catches 30 of 30 and 16 of 20 control
mutants, with the same four survivors as the frozen level (99, 102, 104,
108). No drawn mutant lies on CTRL's reset; a hand mutant that removes it
fails ``register_reset`` and both ``stress`` runs. The four-state reset
check of the patched RTL and of ``16_metal_eco.v`` passes with its patched
bench (``eco/03``), which fails on the frozen RTL.

Neither reference model holds register state, so neither is patched: the
bench's own register model carries CTRL.

3 Timing before and after
=========================

The figures of ``ifec_scan_enable`` (R15) and of the ECO are given in the
following table, from their ``report.json``. The AND2 adds a stage to the
paths into ``u_regs.ctrl_enable/D``: in ``func`` their setup slack at SS
fell from 618.3 to 580.2 ps (from ``aresetn``), and their hold slack at FF
rose from 56.0 to 68.8 ps (``sta.tsv`` of each run). No worst slack of the
block moves.

=========================================  ==================  ==================
Figure                                     Before (R15)        After
=========================================  ==================  ==================
Setup, func, SS / FF                       +16.0 / +417.8 ps   +16.0 / +417.8 ps
Hold, func, SS / FF                        +38.9 / +13.2 ps    +38.9 / +13.2 ps
Setup, shift, SS / FF                      +3,956 / +4,989 ps  +3,956 / +4,989 ps
Hold, shift, SS / FF                       +38.9 / +13.2 ps    +38.9 / +13.2 ps
Power of the workload, TT                  40.75 mW            40.49 mW
Leakage at TT 25 C                         0.5283 mW           0.5283 mW
Static IR drop                             1.56%               1.55%
Cells added, moved, removed, resized       1, 0, 0, 0          0, 0, 0, 0
Nets routed again                          2                   4
=========================================  ==================  ==================

The workload power differs because the patched bench writes ENABLE before
its traffic, which changes the activity of the register file.

4 DRC of the changed wires
==========================

Every wire and via that the ECO changed lies in one window of the die's
19 x 16 grid of DRC windows, window 12,15 (119.8 to 129.8 um by 142.3 to
151.7 um), which holds the register file. The default draw of the ECO's
sign-off (61 of 304 windows) did not take it, nor did the draw of seed 2.
The draw of seed 3 (``--only drc --seed 3``) took it as its window53 and
passed, as ``make eco-drc-windows`` shows.

.. code-block:: text

   window   box (um)                   nets                                         judged by
   12,15    119.8 142.3 129.8 151.7    _08035_ _45980_ spare_g03_lo u_regs.ctrl_ena p21_seed3 (window53)

   eco_drc_windows: 1 windows hold changed wires, 1 judged, 0 not judged

The seed 2 and seed 3 draws took 636 and 655 s with 4 threads. ``make
signoff`` runs the seed 3 draw after the ECO's sign-off, so that the
release run judges that window itself (R17).

5 Views
=======

``make views`` wrote the hand-off views from ``16_metal_eco``. Its LEF
equals the spared base's abstract byte for byte (``make check-eco-lef``),
and ``make check-spares SPARES_USED=1`` on the ECO's DEF passes with the
one spare used.
