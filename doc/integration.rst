.. ============================================================================
.. integration.rst: IFEC notes for chip integration
.. ============================================================================

========================================
IFEC decoder slice: integration notes
========================================

1 Block
=======

``ifec`` is one decoder slice of the inner FEC, hardened as one flat block on
ASAP7. The chip places 256 of them, 64 for each 53.125 Gb/s lane, between the
PAM4 demappers and the RS(544,514) decoders. The block takes channel LLR pairs
on its west edge, sends information-bit LLR pairs on its east edge and has an
AXI4-Lite slave on its north edge. The function and the register map are in
the specification, and the port behaviour is in the interface specification.

2 Ports and edges
=================

The ports are placed by edge as given in the following table. Every signal
pin is a rectangle on the layer given, on the die edge.

=====  ==================================================  =====  =====  ==========
Edge   Ports                                               Pins   Layer  Clock
=====  ==================================================  =====  =====  ==========
West   ``clk``, ``rst_n``, ``in_valid``, ``in_start``,     12     M4     ``clk``
       ``in_llr0[3:0]``, ``in_llr1[3:0]``
East   ``out_valid``, ``out_start``, ``out_llr0[5:0]``,    14     M4     ``clk``
       ``out_llr1[5:0]``
North  ``aclk``, ``aresetn``, ``axi_*`` (8-bit address,    100    M5     ``aclk``
       32-bit data)
South  ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``  33     M5     both
Top    ``VDD``, ``VSS``                                    17     M9     none
=====  ==================================================  =====  =====  ==========

Every output comes straight from a flip-flop. The input stream has no
back-pressure, and the demapper must keep to the input contract of section
4.1 of the specification.

3 Clocks
========

``clk`` runs at 830 MHz and ``aclk`` at 415 MHz. ``aclk`` must be made from
``clk`` by a divide-by-2 at the chip's clock generator, so that each rising
edge of ``aclk`` meets every second rising edge of ``clk``. The block treats
the two clocks as synchronous and times the paths between them in one ``clk``
period.

The specification limits the skew between the two clock pins to 20 ps. Chip
integration must deliver every rising edge of ``aclk`` within 20 ps of the
coincident rising edge of ``clk``, at the block pins and at every corner. The
block's constraints add this skew to the uncertainty of the crossing paths.
A larger skew can cause hold failures that no block report shows.

In mode ``shift`` the tester drives both clocks at 100 MHz. ``scan_en`` is
1 while the chains shift and falls to 0 for the capture pulse while the
clocks run; section 5 gives what the chip must deliver at its pin. The 16
scan chains each stay within one clock domain.

The SRAM clock pins arrive before the registers, by design, so that the
SRAM inputs need fewer hold buffers. Their offsets from the mean ``clk``
arrival at the registers lie between -38.9 and -18.7 ps at SS and between
-25.6 and -14.5 ps at FF on the handed-off database (``make
check-clock-skew``, run R21); section 10 of the specification gives each
pin's window, and the clock skew check holds the block to it. The block's views contain these offsets, and chip integration
need not act on them.

4 Resets
========

``rst_n`` and ``aresetn`` are active low and synchronous to ``clk`` and
``aclk``. Each clears only its own domain, and either may be asserted alone at
any time. The exact entry and exit edges at every port are in section 4 of the
interface specification. The behaviour that the chip sees is summarized in the
following table.

=========================  ===============================================================
Reset                      Seen at the ports
=========================  ===============================================================
``rst_n`` alone            Input pairs ignored, codewords in flight dropped, ``out_valid``
                           low, counters cleared, AXI4-Lite readies low after every
                           ``aclk`` edge up to one ``clk`` edge past the exit. CTRL and
                           CLIP keep their values.
``aresetn`` alone          AXI4-Lite outputs low, pending responses dropped, CTRL and
                           CLIP back to their reset values. Codewords opened before the
                           reset are decoded. In ``ifec`` from release 2.1 later starts
                           are dropped until software writes CTRL.ENABLE = 1; in the
                           earlier releases and in ``ifec64`` decoding goes on.
=========================  ===============================================================

A pulse of one ``clk`` cycle on ``rst_n`` is enough, and the block stretches
it for the ``aclk`` domain itself.

At power-up both clocks must run before either reset is released. The
sequence that the four-state reset simulation uses is the following.

1. Both clocks run, with ``rst_n`` and ``aresetn`` at 0.
2. Both resets are held at 0 for 8 ``aclk`` cycles (16 ``clk`` cycles).
3. Both resets rise together after a falling edge of ``aclk``.
4. The first AXI4-Lite request is made 32 ``clk`` cycles later.

After that sequence every register read and every output that has a reset
value is known and equal to it. ``out_llr0`` and ``out_llr1`` have no reset
and are undefined until the first output pair, since the interface leaves
them free while ``out_valid`` is 0. ``scan_out`` of the scan-stitched
netlist has no reset value either. CTRL.ENABLE of ``ifec`` resets to 0
from release 2.1, so the lane controller writes CTRL.ENABLE = 1 once the
lane is locked, and the slice decodes from the first start after the edge
of that write (section 6 of the specification). ``ifec`` 1.0 to 2.0 and
``ifec64`` reset it to 1 and decode from the release of the resets.
Shorter sequences follow from section 4 of the interface specification but
were not simulated from an unknown state.

An input pair is taken from the first ``clk`` edge at which ``rst_n`` is 1,
as section 4.1 of the interface specification gives.

5 Port budgets
==============

Each edge is constrained to the budgets in the following table, which count
from the mean arrival of the clock at the block's registers. The delay is
what the chip may spend outside the block, in the given mode.

=====  ==================================  ========  =============================  =========
Edge   Ports                               Clock     Delay outside the block        Mode
=====  ==================================  ========  =============================  =========
West   ``rst_n``, ``in_*``                 ``clk``   480 ps input delay             ``func``
East   ``out_*``                           ``clk``   540 ps output delay            ``func``
North  ``aresetn``, ``axi_*``              ``aclk``  1.3 ns input and output delay  ``func``
South  ``scan_*``                          both      4 ns input and output delay    ``shift``
=====  ==================================  ========  =============================  =========

``scan_en`` is timed in mode ``shift`` from release 1.1 as an input on
``clk`` with the south budget: the chip must make it change no earlier than
the mean ``clk`` arrival at the block's registers and no later than 4.0 ns
after it, for each edge at which it changes, at SS and at FF. On the
handed-off database sign-off counts that mean arrival as 240.9 ps (SS)
and 147.4 ps (FF) after the ``clk`` pin edge (section 10), and the
``shift`` timing models give the same requirement as
setup and hold arcs of ``scan_en`` against ``clk``. The chip's ``scan_en``
must therefore hold its old value for at least that time after the edge at
the ``clk`` pin. A scan enable launched by a register whose clock arrives no
earlier than that meets it by itself. The clocks need not be stopped while
it changes. In mode ``func`` ``scan_en`` is held at 0.

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R``, and every output
to drive 5 fF. A weaker driver or a heavier load is not covered by the
block's timing. In mode ``func`` the scan ports are timed against ``clk``
with the west and east budgets, so that no path is left untimed, although
the tester never runs them at speed.

6 Routing over the block
========================

The block routes signals on M1 to M7 and uses M8 and M9 for power only.
Every third M7 track over the whole block is left free for the lane buses
that cross the slice array. These are the first M7 track of the block, at
x = 0.016 um, and every third track after it, at a pitch of 0.192 um. The
LEF obstructs every layer from M1 to M9 over the whole block, except that on
M7 each free track is left open over its width and the M7 spacing on either
side. The chip router can therefore use the free tracks and no others, and
a chip wire on one of them clears every shape of the block.

7 Power
=======

The supply pins are vertical M9 straps, 1.6 um wide, which run over the whole
height of the core from y = 2.15 um to y = 149.59 um. There are 8 ``VDD``
straps centred at x = 14.96 um plus multiples of 21.6 um, and 9 ``VSS``
straps centred at x = 4.16 um plus multiples of 21.6 um, so the nets
alternate every 10.8 um. The straps are joined through an M8 mesh of the same
width and pitch to the M7, M6 and M5 straps and the M1 and M2 rails.

The block's drop was measured with every M9 strap held at the supply over
its whole length. The chip grid must therefore connect to every strap of
each net, and any drop along a strap between the chip's contacts counts
against the chip's share, not the block's.

Static IR drops of the chip grid and of the block add, so the total budget
must be shared between the levels. The specification limits the block's own
share to 3% of the supply on each net, from its M9 pins to its cells, at the
power of the sustained workload with 3 mW counted for each SRAM. The block
takes 1.84% (12.9 mV at 0.7 V, run R22) of that 3%. The chip must allot the
rest of the supply tolerance to its own grid, up to those pins.

8 Hand-off views
================

The handed-off database of ``ifec`` is stage ``16_metal_eco``, the
metal-only ECO of section 12 on the spared base. The spared base ends in
stage ``15_scan_enable``, the leakage-recovered layout (``13_leakage``: the
signed-off routed layout with cells swapped to higher threshold flavours,
no cell or wire moved), to which that stage adds a delay cell where the
scan enable tree starts only where the tree's hold is below 20 ps. On the
current layout the tree meets that margin and the stage adds none. ``make
views`` writes every view from the hand-off database into
``build/ifec/views/``, and the files are given in the following table.

=====================  ============================================================
File                   Content
=====================  ============================================================
``ifec.gds``           Full layout with the standard cells merged in
``ifec.lef``           Outline, pins, M9 supply straps and obstructions, with the
                       free M7 tracks open
``ifec.v``             Verilog of the routed block, without fill and tap cells
``ifec.spef``          Parasitics extracted from the handed-off database
``ifec.sdc``           Constraints of mode ``func`` as applied to the layout
``ifec_shift.sdc``     Constraints of mode ``shift`` as applied to the layout
``ifec_func_ss.lib``   Timing model, mode ``func``, SS 0.63 V 100 C
``ifec_func_ff.lib``   Timing model, mode ``func``, FF 0.77 V 0 C
``ifec_shift_ss.lib``  Timing model, mode ``shift``, SS 0.63 V 100 C
``ifec_shift_ff.lib``  Timing model, mode ``shift``, FF 0.77 V 0 C
``ifec_vt_mix.rpt``    Threshold flavour counts in total and by region
``MANIFEST.txt``       Size, SHA-256, database and commit of every file above
=====================  ============================================================

``make check-lef`` checks the LEF against the routed layout and the free M7
tracks, and ``make check-eco-lef`` compares it with the abstract of the
spared base, which it equals. ASAP7 has one set of extraction rules, so one SPEF serves both
corners.

Each timing model is written with its own corner alone loaded, from the
parasitics and the constraints of its mode without the input drivers, so
that no arc contains the driver of a port. Input setup and hold and the
output delays count from the clock pins, and contain the block's clock
insertion delay. The setup and hold values already contain the block's
derates. The output delays and the clock tree delays contain none, so chip
timing must derate the cell delays of ``ifec`` as it does its own, and must
not derate its checks. The ``shift`` models carry the setup and hold arcs of
every ``scan_in`` pin and of ``scan_en``, and the clock-to-output arcs of
every ``scan_out`` pin. The ``func`` models hold ``scan_en`` at 0 and have
no arc for it.

9 SRAM view
===========

The SRAM macro of the kit has a typical-only timing and power view and no
layout. In the block its cell delays are derated by 10% instead of 5%, and
every figure that rests on the view is an estimate, namely the timing of
the SRAM read and write paths, the power of the workload (the SRAMs take
about half of it), the IR drop that follows from that power, and the SRAM
share of the leakage. The GDS does not contain the macro's layout, and DRC
and LVS treat it as a black box.

10 Measured figures
===================

The figures of the handed-off block, from the sign-off run of the ECO
(run R22), are given in the following table. They rest on the typical-only
SRAM view where a path passes through a macro.

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
Die                                        189.702 x 151.740 um
Clock latency, SS (sign-off figure)        255 ps
Mean clk arrival at registers, SS / FF     240.9 / 147.4 ps
Port skew at the port registers            25.4 ps
Setup slack, func, SS                      +28.4 ps
Hold slack, func, FF                       +13.4 ps
Scan enable setup, shift, SS               +4.21 ns
Scan enable hold, shift, SS / FF           +94.5 / +35.5 ps
Power of the sustained workload, TT        40.6 mW, SRAMs 21.6 mW of it
Leakage at TT 25 C                         0.527 mW, SRAMs 0.516 mW of it
Static IR drop of the block                1.84% (12.9 mV)
=========================================  ==================================

The chip's own share of the IR budget is what the chip's supply tolerance
leaves after the block's measured drop.

11 Derivative ifec64
====================

``ifec64`` is the 64-unit derivative of the slice, which decodes a codeword
every 31 cycles (section 14 of the specification). It is hardened as one
flat block of its own, with the same ports, clocks, modes, resets and port
budgets as ``ifec`` (sections 2 to 5), so that the notes above hold for it
except where this section says otherwise. The handed-off database is its
stage ``13_leakage``: the signed-off routed layout with cells swapped to
higher threshold flavours, no cell or wire moved. From the clock tree on
its layout stages time ``scan_en`` into every SE pin, so it needs no scan
enable repair stage. The figures of this section come from the sign-off
run of ``ifec64_leakage`` in run R22, unless a line names another source.

11.1 Abstract and pins
----------------------

``make DESIGN=ifec64 views`` writes the views of section 8 into
``build/ifec64/views/``, named ``ifec64.*``, with the cell name ``ifec64``
in the GDS, LEF, netlist and Liberty models. The LEF is 222.426 x
177.930 um. Its 161 pins stand on the die edges as given in the following
table (coordinates of the pin centres).

=====  ==========================================  =====  =====  ================================
Edge   Ports                                       Pins   Layer  Span
=====  ==========================================  =====  =====  ================================
West   ``clk``, ``rst_n``, ``in_*``                12     M4     y 95.772 to 116.892 um, the
                                                                 north end of the edge
East   ``out_*``                                   14     M4     y 55.116 to 61.980 um, the
                                                                 south end of the edge
North  ``aclk``, ``aresetn``, ``axi_*``            100    M5     x 71.484 to 151.212 um
South  ``scan_en``, ``scan_in[15:0]``,             33     M5     x 2.316 to 170.220 um; inputs
       ``scan_out[15:0]``                                        west of the SRAM group, outputs
                                                                 east of it
Top    ``VDD``, ``VSS``                            21     M9     section 11.2
=====  ==========================================  =====  =====  ================================

The stream pins lie at the ends of their edges, where the input and output
strips of the floorplan stand, and not at the middle as on ``ifec``.

11.2 Supply pins and the M7 tracks
----------------------------------

The supply pins are vertical M9 straps, 1.6 um wide, which run from
y = 2.151 um to y = 175.779 um: 10 ``VDD`` straps centred at x = 14.64 um
plus multiples of 20.96 um, and 11 ``VSS`` straps centred at x = 4.16 um
plus multiples of 20.96 um, so the nets alternate every 10.48 um. The chip
grid must connect to every strap of each net, as section 7 says for
``ifec``.

The block routes signals on M1 to M7 and leaves every third M7 track free
for the lane buses, as ``ifec`` does (section 6): the first track at
x = 0.016 um and every third track after it, at a pitch of 0.192 um, 1,159
tracks over the whole block. The LEF leaves each of them open over its
width and the M7 spacing on either side, and obstructs M1 to M9 elsewhere.
``make DESIGN=ifec64 check-lef`` checks the LEF against the routed layout.

11.3 Clock insertion delay
--------------------------

The block's clock insertion delay, from the clock pin to the registers, is
given in the following table for the top's clock budget, from ``make
DESIGN=ifec64 check-clock-skew`` on ``13_leakage`` with its extracted
parasitics (run R21).

=====  ======  ===========  =====  =========  =========  =========  =======
Clock  Corner  Sinks        Count  Minimum    Mean       Maximum    Skew
=====  ======  ===========  =====  =========  =========  =========  =======
clk    SS      registers    9,875  282.9 ps   307.3 ps   342.6 ps   59.7 ps
clk    FF      registers    9,875  170.6 ps   189.4 ps   217.5 ps   47.0 ps
clk    SS      SRAMs        4      331.5 ps   340.0 ps   363.8 ps   32.2 ps
clk    FF      SRAMs        4      196.9 ps   203.4 ps   220.8 ps   23.8 ps
aclk   SS      registers    59     292.2 ps   295.3 ps   298.4 ps   6.1 ps
aclk   FF      registers    59     169.1 ps   171.2 ps   173.1 ps   4.0 ps
=====  ======  ===========  =====  =========  =========  =========  =======

Sign-off gives a clock latency of 288.3 ps at SS, and counts the port
budgets from mean arrivals of 288.3 ps (SS) and 180.3 ps (FF) for ``clk`` and 278.1 ps (SS) and 161.7 ps (FF)
for ``aclk``. The chip's ``scan_en`` on this block must therefore hold its
old value for at least 288.3 ps (SS) and 180.3 ps (FF) after the edge at the ``clk``
pin, in place of the figures of section 5.
The timing models contain the insertion delay in their arcs, as on
``ifec`` (section 8). The two clock pins must meet the 20 ps skew limit of section 3
at the block pins. Unlike ``ifec``, whose SRAM clocks arrive before the
registers, the SRAM clock pins of ``ifec64`` hang on the registers' leaf
nets and arrive 7.5 to 31.4 ps after the mean register arrival at FF and
24.2 to 56.5 ps after it at SS (run R21); section 14.9 of the specification
gives their windows. The chip need not act on these offsets.

11.4 IR drop
------------

The block's own static drop, from its M9 pins to its cells at the power of
the sustained workload with 3 mW for each SRAM, is 1.35% (9.42 mV at 0.7 V) of the supply
on the worse rail, of the 3% that the specification
gives the block. The chip must allot the rest of its supply tolerance to
its own grid, up to those pins, as section 7 says for ``ifec``. The drop
was measured with every M9 strap held at the supply over its whole length.
The workload power is 63.54 mW, of which the SRAMs take 21.58 mW, at TT.

11.5 What rests on the typical-only SRAM view
---------------------------------------------

As on ``ifec`` (section 9), the SRAM macro has a typical-only timing and
power view and no layout. Its cell delays are derated by 10%. The
following figures of ``ifec64`` rest on that view and are estimates: the
timing of the SRAM read and write paths at SS and FF (the read paths'
hold at FF counts the typical clock-to-output of 196 ps), the SRAM clock
offset windows, whose early side gives that clock-to-output no credit, the
20 ps of extra hold margin that the layout keeps at the SRAM clock pins,
the workload power (the SRAMs take a third of it), the IR drop that
follows from it, and the SRAM share of the leakage (0.516 of 0.548 mW at
TT 25 C). The GDS does not contain the macro's layout, and DRC and LVS
treat it as a black box.

12 Release 2.1: spare cells and the metal-only ECO
==================================================

12.1 What changed
-----------------

The function of ``ifec`` changes in one point: CTRL.ENABLE resets to 0
(section 4). The change is made as on a taped-out block, in two steps. A
layout of ``ifec`` from the sources in ``rtl/`` carries spare cells and
keeps the old function (the spared base). The change is then made on it in
spare cells and metal only: one spare AND2 of the register file's group,
``spare_g03_and2`` at (125.118, 146.070) um (run R21), goes between the next-state net of ``u_regs.ctrl_enable`` and its D pin,
with its other input on the register file's reset copy. Four nets are
routed again, and no cell is added, moved, removed or resized.

The masks that the ECO changes are those of M1 to M4 and of the vias V1 to
V3. On M1 only the pads of the new V1 vias on the cells' pins change. Every
layer from V4 up is the spared base's, and so are the base layers (every
cell, fill cell and tap in its place). The pins, the abstract and the
outline are unchanged, so the hand-off LEF equals the spared base's.
Any chip-level view that was built on the spared base's LEF stands. The
timing models, netlist, SPEF and GDS are those of the ECO database.

12.2 Spare cells
----------------

The spare cells stand in groups of 13 cells and one TIELOx1, whose output
ties every input of the group low (section 15 of the specification). Their
places are given by group in the DEF and the netlist of the hand-off, named
``spare_gNN_<function>`` with the tie net ``spare_gNN_lo``. The groups by
zone are given in the following table.

==============  ======  =======  ===================================================
Zone            Groups  Flavour  Groups by number
==============  ======  =======  ===================================================
Register file   4       RVT      ``g00`` to ``g03`` (``g03_and2`` used by release 2.1)
Input strip     7       RVT      ``g04`` to ``g10``
Output strip    4       RVT      ``g11`` to ``g14``
SRAM channel    5       RVT      ``g15`` to ``g19``
Forward array   2       LVT      ``g20``, ``g21``
Backward array  3       LVT      ``g22`` to ``g24``
Combine         2       RVT      ``g25``, ``g26``
Free area       17      RVT      ``g27`` to ``g43``
==============  ======  =======  ===================================================

Every register outside the arrays and the combine lies within 14.3 um of a
free spare of each function, and every register in them within 24.4 um
(``make check-spares`` on ``6_spares.def``, run R21).

12.3 A later metal-only ECO
---------------------------

A later change of function is made the same way. The change goes into a new
patch in ``eco/``, and ``make metal-eco`` synthesizes the patched copy,
derives each changed register's next state as a gate of the spare mix on
the old next state, and takes the nearest free spare of that function. A
spare is free while every input is on its group's tie net and its output
drives nothing. The stage clears dont_touch on the spares that it takes,
routes only the touched nets, and lists the layers whose wires or vias
changed. The stage derives edits of one AND2 or OR2 of the old next state
with one literal, through a spare inverter where only the other polarity of
the literal is routed. A change beyond that needs the derivation extended. A
change that needs a new register would take the group's SDFHx1, whose clock
pin must then go to the nearest leaf net of its clock, and that register is
on no scan chain. The flavour of a spare cannot change, so an edit in the
arrays uses their LVT spares and one elsewhere the RVT ones.


13 Fast grade ifec_fast
=======================

``ifec_fast`` is the fast grade of the slice: ``ifec`` with release 2.1's
function and 32 ACS units, hardened for a ``clk`` period of 1.0541 ns
(948.7 MHz) and ``aclk`` at 2.1082 ns (section 17 of the specification). A
lane then needs 56 slices in place of 64. The block is a drop-in for
``ifec``: its top module has exactly the ports of ``ifec``, and its abstract
equals the one of ``ifec`` shape by shape, cell names aside. The notes of
sections 2 to 10 hold for it except where this section says otherwise. The
handed-off database is its stage ``13_leakage``, the
signed-off routed layout with cells swapped to higher threshold flavours,
no cell or wire moved. The figures of this section come from the sign-off
of ``ifec_fast_leakage`` in run R22, unless a line names another source.

13.1 Views and abstract
-----------------------

``make DESIGN=ifec_fast views`` writes the views of section 8 into
``build/ifec_fast/views/``, named ``ifec_fast.*``, with the cell name
``ifec_fast`` in the GDS, LEF, netlist and Liberty models, and a manifest
with their checksums. The LEF is 189.702 x 151.740 um, as that of
``ifec``. Its 161 pins, the ``VDD`` and ``VSS`` straps on M9, the reserved
M7 tracks and the obstructions are those of ``ifec``'s hand-off LEF,
which ``make DESIGN=ifec_fast check-abstract`` compares shape by shape, and
``make DESIGN=ifec_fast check-lef`` checks the LEF against the routed
layout. A fast slice can therefore take the place of an ``ifec`` slice in
the lane's floorplan and in its lane buses over M7 without any change at
the top.

13.2 Clocks and port budgets
----------------------------

The clocks and modes are those of section 3 at the new periods. The port
budgets are given in absolute time, the same figures as those of
``ifec``, so the block's own share of each port path shrinks with the
period. The budgets are given in the following table.

=====  ==================================  ========  =============================  =========
Edge   Ports                               Clock     Delay outside the block        Mode
=====  ==================================  ========  =============================  =========
West   ``rst_n``, ``in_*``                 ``clk``   480 ps input delay             ``func``
East   ``out_*``                           ``clk``   540 ps output delay            ``func``
North  ``aresetn``, ``axi_*``              ``aclk``  1.3 ns input and output delay  ``func``
South  ``scan_*``                          both      4 ns input and output delay    ``shift``
=====  ==================================  ========  =============================  =========

The shift mode keeps the 10 ns period of ``ifec``, and ``scan_en`` is timed
in it against the fast grade's own mean ``clk`` arrival at its registers,
which sign-off counts as 234.8 ps (SS) and 144.7 ps
(FF) after the ``clk`` pin edge (section 13.3). The chip's ``scan_en`` must
hold its old value for at least that time after the edge at the ``clk``
pin, and change no later than 4.0 ns after the mean arrival. The fast grade's timing models were written from
``constraints/ifec_fast_func.sdc`` and ``constraints/ifec_fast_shift.sdc``,
and the ``shift`` models carry the setup and hold arcs of ``scan_en``
against ``clk``.

13.3 Clock insertion delay
--------------------------

The block's clock insertion delay, from the clock pin to the registers and
the SRAM clock pins, is given in the following table for the top's clock
budget, from ``make DESIGN=ifec_fast check-clock-skew`` on ``13_leakage``
with its extracted parasitics (run R21).

=====  ======  ===========  =====  =========  =========  =========  =======
Clock  Corner  Sinks        Count  Minimum    Mean       Maximum    Skew
=====  ======  ===========  =====  =========  =========  =========  =======
clk    SS      registers    6,467  237.3 ps   254.9 ps   272.4 ps   35.0 ps
clk    FF      registers    6,467  145.3 ps   155.6 ps   167.8 ps   22.6 ps
clk    SS      SRAMs        4      247.6 ps   253.2 ps   255.6 ps   8.0 ps
clk    FF      SRAMs        4      146.2 ps   151.9 ps   155.9 ps   9.7 ps
aclk   SS      registers    59     273.0 ps   273.4 ps   273.8 ps   0.8 ps
aclk   FF      registers    59     158.5 ps   159.1 ps   159.7 ps   1.2 ps
=====  ======  ===========  =====  =========  =========  =========  =======

Sign-off counts the port budgets from mean arrivals of 234.8 ps (SS) and 144.7 ps (FF) for
``clk`` and 256.8 ps (SS) and 149.9 ps (FF) for ``aclk``. The SRAM clocks tap the clock net
one level above the registers' leaf nets and arrive between 9.4 ps before
and 0.3 ps after the mean register arrival at FF, inside their windows
(section 17.10 of the specification). The two
clock pins must meet the 20 ps skew limit of section 3 at the block pins,
as for ``ifec``.

13.4 IR drop and power
----------------------

The block's own static drop, from its M9 pins to its cells at the power of
the sustained workload with 3 mW for each SRAM, is 1.30% (9.09 mV at 0.7 V) of the supply on
the worse rail, of the 3% that the specification gives the block. The chip
must allot the rest of its supply tolerance to its own grid, as section 7
says. The workload power at 1.0541 ns is 45.63 mW at TT, of which the SRAMs take 22.87 mW. The leakage at
TT 25 C is 0.569 mW a slice, 31.86 mW for the 56 slices of a lane,
against 33.74 mW for the 64 slices of an ``ifec`` lane.

13.5 What rests on the typical-only SRAM view
---------------------------------------------

The SRAM macro has a typical-only timing and power view and no layout, as
for ``ifec`` (section 9). On the fast grade its delay arcs are derated by
the kit's own SS/TT and FF/TT ratios for SDFHx1, 1.56 late and 0.67 early
with the 5% OCV included, in place of the 10% of ``ifec``. The following
figures rest on that view and those derates and are estimates: the SRAM
read and write paths at SS and FF (read setup +100.6 ps at SS, read hold
+160.8 ps at FF, ``make DESIGN=ifec_fast sram-paths``, run R21), the SRAM
clock offset windows, the workload power and the IR drop that follows from
it, and the SRAMs' 0.516 mW of the 0.569 mW of the leakage. The
GDS does not contain the macro's layout, and DRC and LVS treat it as a
black box.
