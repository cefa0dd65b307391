.. ============================================================================
.. specification.rst: IFEC decoder slice specification
.. ============================================================================

====================================
IFEC decoder slice: specification
====================================

1 Design
========

The IFEC slice decodes the shortened Hamming (62,56) inner code of one
optical lane by max-log forward-backward decoding on the 64-state syndrome
trellis. It takes two 4-bit channel LLRs a cycle from the PAM4 demapper and
hands 56 soft information-bit LLRs a codeword to the RS(544,514) decoder,
two a cycle. The block is one flat level, ``ifec``, on ASAP7 at 830 MHz.

The main figures are given in the following table.

===================================  ===============================================
Item                                 Value
===================================  ===============================================
Core clock ``clk``                   830 MHz, period 1.2048 ns
Register clock ``aclk``              415 MHz, period 2.4096 ns, ``clk`` divided by 2
ACS units a direction, ``ACS_UNITS`` 32 (64 allowed)
Codeword period                      62 cycles at 32 units, 31 at 64
Latency, pair 30 to first output     71 cycles at most (section 5.4)
Memories                             four ``fakeram7_64x256`` (64 words of 256 bits)
Sign-off corners                     SS 0.63 V 100 C, FF, TT 25 C for leakage
===================================  ===============================================

2 Code
======

2.1 Parity-check matrix
-----------------------

Codeword bit j (j = 0 to 61) has the parity-check column h(j) = a^j, where a
is a root of the primitive polynomial x^6 + x + 1 over GF(2). A column is
written as a 6-bit number whose bit m is the coefficient of a^m. Columns 0 to
5 are the identity, so bits 0 to 5 are the parity bits and bits 6 to 61 are
the information bits. Information bit i is codeword bit i + 6.

The column order is given in the following table, eight columns a row.

======  ====  ====  ====  ====  ====  ====  ====  ====
Bits    +0    +1    +2    +3    +4    +5    +6    +7
======  ====  ====  ====  ====  ====  ====  ====  ====
0-7     1     2     4     8     16    32    3     6
8-15    12    24    48    35    5     10    20    40
16-23   19    38    15    30    60    59    53    41
24-31   17    34    7     14    28    56    51    37
32-39   9     18    36    11    22    44    27    54
40-47   47    29    58    55    45    25    50    39
48-55   13    26    52    43    21    42    23    46
56-61   31    62    63    61    57    49
======  ====  ====  ====  ====  ====  ====  ====  ====

Any six consecutive columns a^j to a^(j+5) are a^j times the basis 1, a, ...,
a^5, so they are linearly independent. A codeword c satisfies
XOR over j of c(j)·h(j) = 0. The model's test checks both rules.

2.2 Trellis
-----------

Section k (k = 0 to 30) carries bits 2k and 2k+1 with the masks
``m0 = h(2k)`` and ``m1 = h(2k+1)``. The state is the running syndrome. Boundary
k lies before section k, so boundary 0 is the start and boundary 31 the end.
A transition of section k leaves state s at boundary k under bits (b0, b1)
and reaches s xor b0·m0 xor b1·m1 at boundary k+1. Both ends of a codeword
are state 0.

Only state 0 is reachable at boundary 0, 4 states at boundary 1, 16 at 2 and
all 64 from boundary 3 on. Seen from the end, the same counts hold at
boundaries 31, 30 and 29, and all states can reach the end from boundary 28
down.

2.3 Metrics
-----------

An input LLR L is positive for a 0. An input of -8 is clamped to -7 when it
is taken in, and every later use, including the channel decision, sees the
clamped value. The bit metric is 0 for bit 0 and -L for bit 1. The branch
metric of (b0, b1) is g(b0, b1) = -b0·L(2k) - b1·L(2k+1), within [-14, 14].

Forward metrics A(k, s) start with A(0, 0) = 0 and run
A(k+1, s') = max over the transitions into s' of A(k, s) + g. Backward
metrics B(k, s) start with B(31, 0) = 0 and run B(k, s) = max over the
transitions out of s of g + B(k+1, s'). A state that is not reachable from
its end has no metric, and its transitions take no part in any maximum.

The LLR of bit 2k+b is the best transition sum A(k, s) + g + B(k+1, s')
with that bit at 0, minus the best with it at 1. Every bit lies in a
codeword of weight 3, so every LLR is within ±21. The output LLR is that
value clipped to ±CLIP, CLIP from section 6. Its sign is the decision, and an
LLR of 0 decides 0.

2.4 Hardware arithmetic
-----------------------

The model uses unbounded integers and enumerates the reachable states. The
hardware must match it bit for bit, and does so with the following bounds.

=====================================================  ==========  ===============
Quantity                                               Bound       Hardware form
=====================================================  ==========  ===============
Clamped LLR                                            ±7          4-bit signed
Branch metric                                          ±14         5-bit signed
Spread of the valid metrics at one boundary            42          7-bit modulo
Spread of the four candidates of one state update      56          7-bit modulo
Metric rebased on state 0 of its boundary              ±42         7-bit signed
Transition sum of rebased metrics                      ±98         8-bit signed
LLR                                                    ±21         6-bit signed
=====================================================  ==========  ===============

State metrics are 7-bit numbers modulo 128 with a valid flag each. Two
metrics are compared by the sign of their 7-bit difference, which is exact
while the true difference lies within ±63. A candidate from a state whose
flag is clear never wins, and a state whose four candidates all come from
invalid states stays invalid. The spread bounds hold because any state is
reached from the best state three boundaries back by some path that loses at
most 14 a section.

The combine rebases each forward and backward metric on state 0 of its
boundary, which is valid at every boundary that the combine uses. A
transition whose end state has a clear backward flag (sections 28 to 30) is
forced to -128 before the maxima, so it never wins. Forward metrics at
boundaries 3 to 30 are all valid, so the combine needs no forward flags.

3 Units
=======

===========================  ===============================================================
Module                       Function
===========================  ===============================================================
``ifec``                     Top level, ports, reset copies
``ifec_input_buffer``        Input capture, two slots of 31 pairs, reverse replay
``ifec_branch_metric``       Clamp, four branch metrics and their differences, masks
``ifec_acs_array``           ``ACS_UNITS`` ACS units, three butterflies, 64 metrics and flags
``ifec_acs_unit``            One state update a cycle, compare ahead of select
``ifec_permutation``         Five-stage XOR butterfly over 32 positions
``ifec_metric_store``        Two banks of two SRAM wrappers, write and read registers
``ifec_sram_64x256``         Wrapper of ``fakeram7_64x256``
``ifec_combine``             Rebase, transition sums, max trees, LLR difference
``ifec_output_buffer``       Two slots of 56 LLRs, in-order send, clip, corrected-bit count
``ifec_regs``                AXI4-Lite slave, CTRL, CLIP, counter reads and clears
``ifec_control``             Codeword schedule, slot and bank selection
``ifec_clock_gate``          Wrapper of the kit ICG cell
===========================  ===============================================================

Unit u of an array (u = 0 to ACS_UNITS-1) owns states u, u+32 at 32 units and
state u at 64 units. At 32 units a section takes two cycles: the low half
(states 0 to 31) is computed first and held, the high half second, and all 64
metrics then update together, so both cycles read the same old metrics. The
three butterflies route the metrics of s xor m0, s xor m1 and s xor m0 xor m1
to the unit of s. Bit 5 of a mask only selects which half each source unit
sends, so each butterfly spans 32 positions in five stages.

The backward array is the same module as the forward array. It also gives
the combine its four candidate sums g + B(k+1, s') of every state s, with
their flags, through a register.

4 Interface summary
===================

The ports, the register map and the exact behaviour at the ports are given in
doc/interface.rst. This section holds the rules that the schedule needs.

4.1 Input stream contract
-------------------------

A codeword is 31 pairs, the first with ``in_start``. At 32 units at most one
pair arrives in any two consecutive cycles. At 64 units a pair may arrive
every cycle.

A pair is taken at a ``clk`` edge when ``rst_n`` and ``in_valid`` are 1 at that
edge and, at 32 units, no pair was taken at the edge before. Taken pairs are
then sorted by the following rules.

=============================================  =====================================================
Taken pair                                     Outcome
=============================================  =====================================================
``in_start`` 1, CTRL.ENABLE 1                  Opens a codeword; one still open with under 31
                                               pairs is dropped and its slot and bank are reused
``in_start`` 1, CTRL.ENABLE 0                  Drops a codeword still open; pairs are then ignored
                                               until the next start
``in_start`` 0, open codeword under 31 pairs   Appended
``in_start`` 0, otherwise                      Ignored (a 32nd pair, or no codeword open)
=============================================  =====================================================

A pair that is not taken (a second pair in consecutive cycles at 32 units, a
pair while ``rst_n`` is low) changes nothing. A dropped codeword produces no
output and no count.

5 Schedule
==========

5.1 Forward pass
----------------

Let pair k of a codeword be taken at edge p(k). At 32 units its branch
metrics are registered at p(k)+1, the low half of section k is computed at
p(k)+2 and the high half and the update at p(k)+3. At 64 units section k
updates at p(k)+2. Metrics of boundaries 3 to 30 are written to word k of the
codeword's bank. Boundaries 1 and 2 are not stored.

5.2 Backward pass
-----------------

The backward pass of a codeword starts when its pair 30 is taken (edge t =
p(30)). It loads B(31, ·) with only state 0 valid, then runs sections 30 down
to 3 on the pairs replayed from the input slot: 56 cycles at 32 units and 28
at 64. Sections 2 to 0 are not run. Starts of backward passes are at least
62 cycles apart at 32 units (31 at 64), because a new codeword must start
after pair 30 of the last one and needs 30 more pairs, so the array is idle at
least 6 cycles (3 at 64) between codewords.

5.3 Combine and output
----------------------

The combine takes the candidate sums of backward section k and the forward
metrics of boundary k, read from the bank in time for its add stage, and
produces the LLRs of bits 2k and 2k+1 five stages later. Sections arrive in
the order 30 down to 3. The output buffer stores them in one of two slots and
sends the codeword's 28 pairs in order, information bits 0 and 1 first, in 28
consecutive cycles from the cycle after section 3 leaves the combine.

5.4 Latency budget
------------------

The budget at 32 units, counted in edges from t = p(30), is given in the
following table.

=============================================  ======  =======
Step                                           Cycles  Ends at
=============================================  ======  =======
Branch metrics of pair 30                      1       t+1
Backward sections 30 to 4                      54      t+55
Backward section 3, both halves                2       t+57
Combine pipeline                               5       t+62
Output buffer and output register              2       t+64
=============================================  ======  =======

The first ``out_valid`` of the codeword is therefore high after edge t+64 and
is taken by the receiver at edge t+65. The latency, counted from the edge
that takes pair 30 to the edge that takes the first output pair, is 65
cycles against the limit of 71. At 64 units it is 37 cycles.

5.5 Bank and slot reuse
-----------------------

A codeword takes an input slot and a metric bank when its start is taken.
The next codeword takes the other slot and bank only if the previous one
received all 31 pairs, otherwise it reuses the dropped one's. So a bank or
slot is taken again only by the codeword after next among completed ones.

Codeword n reads word k of its bank in backward section k, the last read
(word 3) at about t(n)+56. Codeword n+2 first writes its bank (word 3) at
p(2)+4 of its own, and its start is at least 2 + 60 cycles after t(n) plus a
further 62, so at about t(n)+128 or later: the margin is over 70 cycles. Its
slot is first written at its start, and codeword n's last replay (pair 3)
is read at about t(n)+54, before t(n)+64, the earliest start of codeword n+2.
At 64 units the same steps hold at half the cycle counts. The testbench
asserts that no SRAM is read and written in one cycle, that the latency
never exceeds 71 and that the backward array is idle at least 6 cycles a
codeword.

The output buffer needs two slots because codeword n sends from t(n)+64 to
t(n)+92 while codeword n+1 already writes from t(n)+62+8.

6 Registers
===========

The AXI4-Lite register map is given in the following table. Addresses are
byte addresses, and bits 1:0 of the address are ignored.

======  ==========  ======  ======  ============  =====================================================
Offset  Name        Access  Width   Reset         Function
======  ==========  ======  ======  ============  =====================================================
0x00    CTRL        RW      1       1             Bit 0 ENABLE: new codewords are decoded
0x04    CLIP        RW      5       31            Output clip level; a write of 0 stores 1
0x08    CODEWORDS   R, W    32      0             Codewords sent in full; wraps; a write clears it
0x0C    CORRECTED   R, W    32      0             Information bits whose decision differs from the
                                                  channel sign; saturates; a write clears it
======  ==========  ======  ======  ============  =====================================================

CTRL and CLIP are written when WSTRB bit 0 is 1, and keep their value
otherwise. A write to a counter clears it whatever WSTRB holds. Unused bits
read 0. An access to any other address gets SLVERR and reads 0.

The decoder samples CTRL.ENABLE and CLIP once a codeword, at the edge that
takes its start pair, and the codeword keeps those values to its last output.

CODEWORDS counts up when the last pair of a codeword is sent. CORRECTED adds,
at each output pair, the number of its two LLRs whose decision differs from
the sign of the clamped channel LLR of the same bit (negative for 1). A clear
and an increment in the same ``clk`` cycle leave the counter at the
increment.

7 Clocks and resets
===================

``aclk`` rises at every second rising edge of ``clk`` at the pins. Paths
between the domains are timed in one ``clk`` period. ``rst_n`` resets the
``clk`` domain and ``aresetn`` the ``aclk`` domain, both synchronously and
active low. Each reset clears only its own domain. The exact entry and exit
cycles at every port are in doc/interface.rst.

Within a domain, the reset pin clears the flip-flops behind the valid and
ready outputs and qualifies the input capture. The rest of the domain takes a
registered copy of the pin. Valid outputs are held clear while either the pin
or its copy is active, so a one-cycle reset leaves no stale valid behind.
Every clock-gate enable includes its domain's reset copy.

The core reset is carried into the ``aclk`` domain by its copy and a second,
delayed copy, so that even a one-cycle pulse is seen at an ``aclk`` edge. It
holds every AXI4-Lite ready output low. A request accepted at the ``aclk``
edge at which the core reset is first seen completes normally and reads the
counters as they were before the reset.

8 Test
======

Every flip-flop is a scan flip-flop on one of 16 chains, one of them for
``aclk``. ``scan_en`` drives the test enable of every clock gate. The scan
ports stand in the RTL with ``scan_out`` tied low, and chains are stitched
after the first global placement.
