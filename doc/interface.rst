.. ============================================================================
.. interface.rst: IFEC ports, registers and port behaviour
.. ============================================================================

==============================
IFEC decoder slice: interface
==============================

1 Ports
=======

The ports of ``ifec`` are listed by edge in the following table. Inputs are
sampled and outputs launched on the rising edge of the clock given.

==========  ===============  =====  ======  =====  ===============================================
Edge        Port             Dir    Width   Clock  Function
==========  ===============  =====  ======  =====  ===============================================
West        ``clk``          in     1       -      Core clock, 830 MHz
West        ``rst_n``        in     1       clk    Core reset, synchronous, active low
West        ``in_valid``     in     1       clk    A pair is offered
West        ``in_start``     in     1       clk    The pair is pair 0 of a codeword
West        ``in_llr0``      in     4       clk    LLR of bit 2k, two's complement
West        ``in_llr1``      in     4       clk    LLR of bit 2k+1
East        ``out_valid``    out    1       clk    An LLR pair is sent
East        ``out_start``    out    1       clk    The pair holds information bits 0 and 1
East        ``out_llr0``     out    6       clk    LLR of information bit 2p, clipped
East        ``out_llr1``     out    6       clk    LLR of information bit 2p+1, clipped
North       ``aclk``         in     1       -      Register clock, ``clk`` divided by 2
North       ``aresetn``      in     1       aclk   Register reset, synchronous, active low
North       ``axi_awvalid``  in     1       aclk   Write address valid
North       ``axi_awready``  out    1       aclk   Write address ready
North       ``axi_awaddr``   in     8       aclk   Write byte address
North       ``axi_wvalid``   in     1       aclk   Write data valid
North       ``axi_wready``   out    1       aclk   Write data ready
North       ``axi_wdata``    in     32      aclk   Write data
North       ``axi_wstrb``    in     4       aclk   Write strobes; bit 0 alone is used
North       ``axi_bvalid``   out    1       aclk   Write response valid
North       ``axi_bready``   in     1       aclk   Write response ready
North       ``axi_bresp``    out    2       aclk   OKAY (0) or SLVERR (2)
North       ``axi_arvalid``  in     1       aclk   Read address valid
North       ``axi_arready``  out    1       aclk   Read address ready
North       ``axi_araddr``   in     8       aclk   Read byte address
North       ``axi_rvalid``   out    1       aclk   Read data valid
North       ``axi_rready``   in     1       aclk   Read data ready
North       ``axi_rdata``    out    32      aclk   Read data
North       ``axi_rresp``    out    2       aclk   OKAY (0) or SLVERR (2)
South       ``scan_en``      in     1       both   Scan shift enable
South       ``scan_in``      in     16      both   Scan chain inputs
South       ``scan_out``     out    16      both   Scan chain outputs, tied low in the RTL
==========  ===============  =====  ======  =====  ===============================================

Every output comes straight from a flip-flop. No path runs from an AXI4-Lite
input to an AXI4-Lite output through logic alone.

1.1 Fast grade
--------------

The fast grade ``ifec_fast`` has exactly the ports, registers and reset
values of ``ifec`` from the hand-off of release 2.1, in which CTRL.ENABLE
resets to 0, and its pins stand at the same places. It differs only in its
clock and its cell name. ``clk`` runs at 948.66 MHz with a period of
1.0541 ns, and ``aclk`` is ``clk`` divided by 2, with a period of
2.1082 ns. The port budgets of section 5 keep their values at both grades.

2 Streams
=========

2.1 Input
---------

The acceptance rules of the input stream are in section 4.1 of the
specification. ``in_start`` and the LLRs are ignored while ``in_valid`` is 0.
There is no back-pressure.

2.2 Output
----------

Each decoded codeword is sent as 28 pairs in 28 consecutive cycles.
``out_start`` is 1 with the first pair only. ``out_llr0`` and ``out_llr1``
carry information bits 2p and 2p+1 in pair p, clipped to ±CLIP. While
``out_valid`` is 0, ``out_start`` is 0 and the LLR outputs are undefined.

3 AXI4-Lite slave
=================

3.1 Handshakes
--------------

The slave holds ``axi_arready`` high while it has no read response pending
and is not held by a reset. A read is taken at an edge where ``axi_arvalid``
and ``axi_arready`` are both 1. The data of the register are captured at that
edge, and ``axi_rvalid`` is 1 after that edge and stays high until
``axi_rready``. ``axi_arready`` is low from the taking edge until the
response is taken.

``axi_awready`` and ``axi_wready`` are high while no write is pending and no
reset holds the slave. The address and the data may be taken at the same
edge or at different edges, in either order. Each ready is low after the
edge that takes its own channel, and both stay low until the response is
taken. The register is written at the edge after both are held, and
``axi_bvalid`` is 1 after that edge and stays high until ``axi_bready``.

Reads and writes run independently. A read and a write of one register that
meet are ordered by their taking edges: a read taken at or before the write
edge returns the old value. A counter clear acts at the ``clk`` edge after
the write edge, so a read taken at the write edge returns the old count and
one taken at the next ``aclk`` edge returns the cleared count.

3.2 Register map
----------------

The register map is in section 6 of the specification. The reset values, and
the reset that loads each of them, are given in the following table.

===========  =====  ===========  ===================================================
Register     Reset  Loaded by    Level and release
===========  =====  ===========  ===================================================
CTRL         0      ``aresetn``  ``ifec`` from the hand-off of release 2.1
CTRL         0      ``aresetn``  ``ifec_fast``
CTRL         1      ``aresetn``  ``ifec`` releases 1.0, 1.1 and 2.0, and ``ifec64``
CLIP         31     ``aresetn``  Every level and release
CODEWORDS    0      ``rst_n``    Every level and release
CORRECTED    0      ``rst_n``    Every level and release
===========  =====  ===========  ===================================================

4 Resets
========

4.1 Core reset ``rst_n``
------------------------

Let E be the first ``clk`` edge at which ``rst_n`` is 0 and X the first later
edge at which it is 1 again. The behaviour at each port is given in the
following table.

===================  ================================================================
Port                 Behaviour
===================  ================================================================
In stream            No pair is taken at edges E to X-1. A pair at edge X is taken.
Out stream           ``out_valid`` and ``out_start`` are 0 after edges E to X.
                     Every codeword in flight is dropped.
Counters             A pair that edge E keeps from the outputs is not counted.
                     CODEWORDS and CORRECTED are cleared at edges E+1 to X.
AXI4-Lite readies    Low after every ``aclk`` edge n with E <= n <= X+1. They rise after
                     the first ``aclk`` edge after X+1 when no response is pending, and
                     a new request can be taken at the ``aclk`` edge after that. A
                     request taken at the first ``aclk`` edge at or after E completes
                     and reads the counters from before the reset.
CTRL, CLIP           Unchanged.
===================  ================================================================

4.2 Register reset ``aresetn``
------------------------------

Let E' be the first ``aclk`` edge at which ``aresetn`` is 0 and X' the first
later edge at which it is 1 again. The behaviour at each port is given in the
following table.

===================  ================================================================
Port                 Behaviour
===================  ================================================================
AXI4-Lite outputs    Valids, data and responses are 0 after edges E' to X'. A
                     handshake at edge E' is not taken, since AXI4-Lite requires the
                     master to be in reset too. Pending responses are dropped. A
                     write whose address and data are both held at E' is dropped,
                     a counter clear included.
AXI4-Lite readies    0 after edges E' to X'-1, and high again after edge X' unless
                     the core reset holds them, so a request can be taken at X'+1.
CTRL, CLIP           Return to their reset values (section 3.2) at edges E'+1 to X'
                     and hold them in the cycle after X'. A read taken at X'+1
                     returns them, and a write lands at X'+2 at the earliest.
Streams, counters    Not reset. A codeword whose start was taken at edge E'+1 or
                     earlier with ENABLE at 1 takes its remaining pairs, if any, and
                     is decoded with the CTRL and CLIP values that it sampled. A start
                     taken after E'+1 sees the reset value of ENABLE. Where that is
                     0, it is dropped, as is every later start until ENABLE = 1 is
                     written, and the first start taken after the edge of that
                     write is decoded.
===================  ================================================================

5 Timing at the pins
====================

Port budgets in mode ``func`` count from the mean clock arrival at the
registers, as given in the following table. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

==================================  ======  ================
Ports                               Clock   Budget
==================================  ======  ================
``rst_n``, ``in_*``                 clk     480 ps input
``out_*``                           clk     540 ps output
``aresetn``, ``axi_*``              aclk    1.3 ns in and out
``scan_*``                          both    4 ns in ``shift``
==================================  ======  ================
