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

The ports are placed by edge as given in the following table.

=====  ==================================================  =====  ==========
Edge   Ports                                               Pins   Clock
=====  ==================================================  =====  ==========
West   ``clk``, ``rst_n``, ``in_valid``, ``in_start``,     12     ``clk``
       ``in_llr0[3:0]``, ``in_llr1[3:0]``
East   ``out_valid``, ``out_start``, ``out_llr0[5:0]``,    14     ``clk``
       ``out_llr1[5:0]``
North  ``aclk``, ``aresetn``, ``axi_*`` (8-bit address,    100    ``aclk``
       32-bit data)
South  ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``  33     both
=====  ==================================================  =====  ==========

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

In mode ``shift`` the tester drives both clocks at 100 MHz with ``scan_en``
at 1. The 16 scan chains each stay within one clock domain.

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
                           CLIP back to their reset values. Decoding goes on.
=========================  ===============================================================

A pulse of one ``clk`` cycle on ``rst_n`` is enough, and the block stretches
it for the ``aclk`` domain itself.

5 Port budgets
==============

The block is constrained to the budgets in the following table, which count
from the mean arrival of the clock at the block's registers.

==================================  ========  =============================  ======================
Ports                               Clock     Delay outside the block        Mode
==================================  ========  =============================  ======================
``rst_n``, ``in_*``                 ``clk``   480 ps input delay             ``func``
``out_*``                           ``clk``   540 ps output delay            ``func``
``aresetn``, ``axi_*``              ``aclk``  1.3 ns input and output delay  ``func``
``scan_*``                          both      4 ns input and output delay    ``shift``
==================================  ========  =============================  ======================

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R``, and every output
to drive 5 fF. A weaker driver or a heavier load is not covered by the
block's timing.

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

The supply pins are the M9 straps of VDD and VSS. Static IR drops of the chip
grid and of the block add, so the total budget must be shared between the
levels. The specification limits the block's own share to 3% of the supply on
each net, from its M9 pins to its cells, at the power of the sustained
workload with 3 mW counted for each SRAM. The chip must allot the rest of the
supply tolerance to its own grid, up to those pins.

8 Hand-off views
================

The views are built from the final database into ``build/ifec/views/`` by
``make views``, and ``make check-lef`` checks the LEF against the routed
layout and the free M7 tracks. The files are given in the following table.

==================  ============================================================
File                Content
==================  ============================================================
``ifec.gds``        Full layout with the standard cells merged in
``ifec.lef``        Outline, pins, M9 supply straps and obstructions
``ifec_ss.lib``     Timing model at SS 0.63 V 100 C
``ifec_ff.lib``     Timing model at FF 0.77 V 0 C
``ifec.v``          Verilog of the routed block, without fill and tap cells
``ifec.spef``       Parasitics of the routed block, used at both corners
``ifec.sdc``        Constraints of mode ``func`` as applied to the layout
``ifec_shift.sdc``  Constraints of mode ``shift`` as applied to the layout
==================  ============================================================

Each timing model is written with its own corner alone loaded, from the
routed parasitics and the functional constraints without the input drivers,
so that no arc contains the driver of a port. Input setup and hold and the
output delays count from the clock pins, and contain the block's clock
insertion delay. The setup and hold values already contain the block's
derates. The output delays and the clock tree delays contain none, so chip
timing must derate the cell delays of ``ifec`` as it does its own, and must
not derate its checks.

The SRAM macro has a typical-only timing model, derated by 10% in the block,
and every timing figure of the block that passes through an SRAM is an
estimate. The kit ships no layout for the macro, so the GDS does not contain
one.

9 Measured figures
==================

The figures at the pins, from the sign-off run R05 of commit 707060d, are
given in the following table. They rest on a typical-only SRAM model where a
path passes through a macro.

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
Die                                        189.702 x 151.740 um
Clock latency, SS (sign-off figure)        252 ps
Port skew at the port registers            21.3 ps
Setup slack, func, SS                      +35.7 ps
Hold slack, func, FF                       +7.9 ps
Power of the sustained workload, TT        40.8 mW, SRAMs 21.6 mW of it
Leakage at TT 25 C                         0.541 mW
Static IR drop of the block                1.92% (13.4 mV)
=========================================  ==================================

The chip's own share of the IR budget is what the chip's supply tolerance
leaves after the block's measured drop.
