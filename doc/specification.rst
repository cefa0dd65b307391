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
two a cycle. The block is one flat level, ``ifec``, on ASAP7 at 830 MHz. The
derivative ``ifec64`` (section 14) is the same decoder with 64 ACS units a
direction and decodes a codeword every 31 cycles. The fast grade
``ifec_fast`` (section 17) is the decoder of release 2.1 hardened again at
948.66 MHz on the outline of ``ifec``.

The main figures are given in the following table.

======================================  ===============================================
Item                                    Value
======================================  ===============================================
Core clock ``clk``                      830 MHz, period 1.2048 ns
Register clock ``aclk``                 415 MHz, period 2.4096 ns, ``clk`` divided by 2
ACS units a direction, ``ACS_UNITS``    32 in ``ifec``, 64 in ``ifec64``
Codeword period                         62 cycles at 32 units, 31 at 64
Latency, pair 30 to first output        71 cycles at most (section 5.4)
Memories                                four ``fakeram7_64x256`` (64 words of 256 bits)
Sign-off corners                        SS 0.63 V 100 C, FF, TT 25 C for leakage
======================================  ===============================================

From release 2.1 CTRL.ENABLE of ``ifec`` resets to 0, so that the chip's lane
controller can hold every slice idle through link training and enable the 64
slices of a lane once the lane is locked. With ENABLE resetting to 1, every
slice decoded the training patterns after each reset, counted them in
CODEWORDS and CORRECTED and spent power on them. The change is made in metal only
(section 16) on a new layout of ``ifec`` that carries spare cells (section
15). ``ifec64`` keeps the function of release 2.0, in which ENABLE resets
to 1.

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

The modules are listed in the following table.

===========================  ===============================================================
Module                       Function
===========================  ===============================================================
``ifec``                     Top level, ports, reset copies
``ifec_input_buffer``        Input capture, two slots of pairs 3 to 29, reverse replay
``ifec_branch_metric``       Clamp, four branch metrics and their differences, masks
``ifec_acs_array``           ``ACS_UNITS`` ACS units, three butterflies, 64 metrics and flags
``ifec_acs_unit``            One state update a cycle, compare ahead of select
``ifec_permutation``         Five-stage XOR butterfly over 32 positions
``ifec_metric_store``        Two banks of two SRAM wrappers, write and read registers
``ifec_sram_64x256``         Wrapper of ``fakeram7_64x256``
``ifec_combine``             Rebase, transition sums, max trees, LLR difference
``ifec_output_buffer``       Two slots of 28 LLR pairs, clip, in-order send, counts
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

The backward array is the same module as the forward array. Through a
register it also gives the combine, for every state s, the best candidate sum
g + B(k+1, s') for each value of each bit (b0 = 0, b0 = 1, b1 = 0, b1 = 1),
with their flags, reusing its own compares. The forward metrics are rebased
on state 0 on their way into the read register.

Pair 30 goes from the capture register straight to the backward branch
metrics, and pairs 0 to 2 feed only parity sections, so an input slot holds
pairs 3 to 29. The channel signs of the information bits travel with the
combine's data to the output buffer, because the input slot is reused before
the codeword is sent. The output buffer clips the LLRs as they are written,
with the CLIP value that the codeword sampled at its start.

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
updates at p(k)+2. Metrics of boundaries 3 to 29 are written to word k of the
codeword's bank. Boundary 30 never goes through the SRAM. At the closest
spacing it is ready only two edges before section 30 needs it, so the combine
takes it from the write register. Boundaries 1 and 2 are not stored.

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
consecutive cycles. The first pair is launched two edges after section 3
leaves the combine.

5.4 Schedule and latency
------------------------

The edge of every step is given in the following table, for pair k taken at
edge p(k) and pair 30 at edge t = p(30). At 32 units the low half of a
section is held at the first of its two edges, and all 64 metrics update at
the second.

===================================================  =============  =============
Step                                                 32 units       64 units
===================================================  =============  =============
Forward branch metrics of pair k registered          p(k)+1         p(k)+1
Forward low half of section k held                   p(k)+2         none
Forward update of section k (boundary k+1)           p(k)+3         p(k)+2
Word k+1 of the bank written (k = 2 to 28)           p(k)+5         p(k)+4
Backward branch metrics of pair 30 registered        t+1            t+1
Pair k replayed into the branch metrics (k <= 29)    t+1+2(30-k)    t+1+(30-k)
Backward low half of section k held                  t+2+2(30-k)    none
Backward update of section k (boundary k)            t+3+2(30-k)    t+2+(30-k)
LLRs of section k leave the combine                  t+8+2(30-k)    t+7+(30-k)
LLRs of section k written to the output buffer       t+9+2(30-k)    t+8+(30-k)
``out_valid`` high for output pair p                 after t+64+p   after t+36+p
Output pair p taken by the receiver                  t+65+p         t+37+p
===================================================  =============  =============

The latency budget at 32 units, counted in edges from t, is given in the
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

At 64 units a pair may arrive every cycle and a section takes one cycle, which
gives the budget in the following table.

=============================================  ======  =======
Step                                           Cycles  Ends at
=============================================  ======  =======
Branch metrics of pair 30                      1       t+1
Backward sections 30 to 4                      27      t+28
Backward section 3                             1       t+29
Combine pipeline                               5       t+34
Output buffer and output register              2       t+36
=============================================  ======  =======

The first ``out_valid`` of the codeword is therefore high after edge t+64
(t+36 at 64 units) and is taken by the receiver at edge t+65 (t+37). The
latency, counted from the edge that takes pair 30 to the edge that takes the
first output pair, is 65 cycles at 32 units and 37 cycles at 64 units,
against the limit of 71.

5.5 Bank and slot reuse
-----------------------

A codeword takes an input slot and a metric bank when its start is taken.
The next codeword takes the other slot and bank only if the previous one
received all 31 pairs, otherwise it reuses the dropped one's. The slot and
bank of a complete codeword n are therefore taken again only by a codeword
that starts after codeword n+1 is complete. By section 5.2, t(n+1) is at least
t(n)+62 (t(n)+31 at 64 units), and the next start follows at least 2 edges
later (1 at 64 units).

Within a codeword, the last forward write (word 29) lands at edge p(28)+5 at
32 units and p(28)+4 at 64 units, that is at t+3 or earlier at the closest
spacing, and the backward pass reads word 29 only after that edge. The forward metrics of section 3 are read before its
LLRs leave the combine, so every read of codeword n lies between t(n)+3 and
t(n)+61 (t(n)+33 at 64 units). The proof of reuse then reads as given in the
following table, with t = t(n).

======================================================  ==============  ==============
Step                                                    32 units        64 units
======================================================  ==============  ==============
Last forward write of codeword n (word 29)              t+3 or earlier  t+3 or earlier
Bank reads of codeword n                                t+3 to t+61     t+3 to t+33
Last replay from the input slot (pair 3)                t+55            t+28
Earliest start of the next codeword in that slot        t+64            t+32
Its first write of the bank (word 3)                    t+72 or later   t+37 or later
Margin between last bank read and next write            11 edges        4 edges
Margin between last replay and next slot write          9 edges         4 edges
======================================================  ==============  ==============

While codeword n reads its bank, codeword n+1 writes the other bank, so no
SRAM is read and written in one cycle.

The output buffer has two slots, taken by alternate decoded codewords.
Codeword n reads its slot up to edge t(n)+91 (t(n)+63 at 64 units), while
codeword n+1 writes its first LLRs at t(n+1)+9, at t(n)+71 or later (t(n+1)+8,
at t(n)+39 or later), so one slot would not be enough. Codeword n+2 writes
its first LLRs at t(n)+133 or later (t(n)+70), which leaves 42 edges (7 at 64
units).

Assertions in the RTL check that no SRAM is read and written in one cycle,
that no bank or slot is written before its last read and that the backward
array is idle at least 6 cycles a codeword (3 at 64 units). The testbench
checks that the latency never exceeds 71.

6 Registers
===========

The AXI4-Lite register map is given in the following table. Addresses are
byte addresses, and bits 1:0 of the address are ignored.

======  ==========  ======  ======  ============  =====================================================
Offset  Name        Access  Width   Reset         Function
======  ==========  ======  ======  ============  =====================================================
0x00    CTRL        RW      1       0 or 1        Bit 0 ENABLE: new codewords are decoded
0x04    CLIP        RW      5       31            Output clip level; a write of 0 stores 1
0x08    CODEWORDS   R, W    32      0             Codewords sent in full; wraps; a write clears it
0x0C    CORRECTED   R, W    32      0             Information bits whose decision differs from the
                                                  channel sign; saturates; a write clears it
======  ==========  ======  ======  ============  =====================================================

The reset value of CTRL depends on the level and the release, as given in
the following table. CLIP resets to 31 and the counters to 0 in every level
and release.

==============================================  ==========
Level and release                               CTRL reset
==============================================  ==========
``ifec``, releases 1.0, 1.1 and 2.0             1
``ifec``, spared base of release 2.1            1
``ifec``, hand-off of release 2.1               0
``ifec64``                                      1
``ifec_fast``                                   0
==============================================  ==========

CTRL and CLIP are written when WSTRB bit 0 is 1, and keep their value
otherwise, with an OKAY response either way. A write to a counter clears it
whatever WSTRB holds. Unused bits
read 0. An access to any other address gets SLVERR and reads 0.

The decoder samples CTRL.ENABLE and CLIP once a codeword, at the edge that
takes its start pair, and the codeword keeps those values to its last output.
A start pair sees the register as it stood before its edge, so a write at
edge w applies to starts taken at w+1 or later. CLIP takes bits 4:0 of the
write data, and a value of 0 there stores 1.

Where CTRL resets to 0, a start taken once ENABLE has returned to 0 in a
reset is dropped, as for any disabled codeword, until software writes
ENABLE = 1. By the rule above, a start taken at the edge of that write still
sees 0 and is dropped, and the first start taken after that edge is decoded.

CODEWORDS counts up at the edge that loads the last pair of a codeword into
the output register, one edge before the receiver takes it. CORRECTED adds,
at the edge that loads each output pair, the number of its two LLRs whose decision differs from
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
ready outputs and qualifies the input capture. In the ``clk`` domain it also
stops the clocks of the two counters, so that the pair that the pin keeps
from the outputs at its first edge is not counted. The rest of the domain
takes a registered copy of the pin. Valid outputs are held clear while either the pin
or its copy is active, so a one-cycle reset leaves no stale valid behind.
Every clock-gate enable includes its domain's reset copy.

The core reset is carried into the ``aclk`` domain by its copy and a second,
delayed copy, so that even a one-cycle pulse is seen at an ``aclk`` edge. It
holds every AXI4-Lite ready output low. A request accepted at the ``aclk``
edge at which the core reset is first seen completes normally and reads the
counters as they were before the reset.

``aresetn`` alone returns CTRL and CLIP to their reset values at the ``aclk``
edges E'+1 to X' of section 4.2 of doc/interface.rst, one edge behind the
pin, and the ``clk`` domain runs on. Every ``aclk`` edge is also a ``clk``
edge. In mid-traffic, a start taken at edge E'+1 or earlier sees CTRL as it
stood before the reset. If ENABLE was 1 there, its codeword takes its
remaining pairs, whatever their edges, and is decoded with the CTRL and CLIP
values that it sampled. A start taken after edge E'+1 sees the reset value
of ENABLE. In ``ifec`` from the hand-off of release 2.1 and in
``ifec_fast`` that is 0, and such starts are dropped until the enabling
write of section 6. In the other levels and releases it is 1, and such
starts are decoded.

In the first ``aclk`` cycle after ``aresetn`` ends, after edge X', CTRL and
CLIP still hold their reset values. A read of CTRL can be taken at X'+1 at
the earliest and returns its reset value, 0x00000000 in ``ifec`` from the
hand-off of release 2.1 and in ``ifec_fast``, and 0x00000001 in the other
levels and releases. A write requested at X'+1 lands at X'+2 at the
earliest, so the first start after the reset that a level with ENABLE
resetting to 0 can decode is taken after edge X'+2.

8 Test
======

Every flip-flop of the netlist is a scan flip-flop on one of 16 chains, one
of them for ``aclk``. The spare flip-flops of section 15 are on no chain.
``scan_en`` drives the test enable of every clock gate. The scan ports stand
in the RTL with ``scan_out`` tied low, and chains are stitched after the
first global placement.

9 Floorplan
===========

9.1 Outline
-----------

The RTL is frozen as of commit 16392c2, which fixed the outline. A later RTL
change needs a reason from a report, a review or a failing test, and the
outline is never grown. The die is a rectangle 1.25 times as wide as tall,
with a core margin of 2.16 um on every side, and its area is set so that the
standard cells of the scan-inserted netlist and the four macros fill 46% of
the core. The derivation is given in the following table.

=============================================  ==============================
Item                                           Value
=============================================  ==============================
Standard cells of the scan-inserted netlist    6,336.2 um2 (41,140 cells)
SRAM, four macros of 33.25 x 46.8 um           6,224.4 um2
Core area at 46%                               27,306 um2
Die height H, from (1.25 H - 4.32)(H - 4.32)   151.69 um
Core rounded to 546 rows and 3,433 sites       185.382 x 147.420 um
Die                                            189.702 x 151.740 um
Die area                                       28,785 um2
Aspect ratio of the die                        1.2502
Starting utilization of the core               45.96%
=============================================  ==============================

The cell area came in under the plan's estimate of 8,000 to 10,500 um2,
because the netlist has fewer flip-flops and adders than that estimate
assumed, so the core is smaller than the 31,000 to 36,000 um2 first
expected.

The size of about 52,000 placed cells is an estimate, not a bound. The bound
is a ceiling of 104,000 cells, twice the estimate, because synthesis settings
alone move the count by about half. The sign-off size check allows the
synthesized netlist 1.5 times that ceiling, 156,000 cells. The frozen netlist
has 41,140 synthesized cells and 47,073 placed cells (run R05).

9.2 Regions
-----------

Data flows from west to east. The regions are given in the following table.

=================  ====================================  =============================================
Region             Place                                 Contents
=================  ====================================  =============================================
West strip         West edge, full height                Input buffer, branch metrics, control
Forward array      West side, east of the strip          ``u_forward``
SRAM group         Centre, flush with the south edge     Four macros in two columns of two, 94.5 um
                                                         tall
SRAM channel       Between the columns, 26 um            Write and read registers of the macros,
                                                         hold buffers
Combine            Centre, above the SRAM group          ``ifec_combine``
Registers          North edge, centre                    ``ifec_regs``
Backward array     East side                             ``u_backward``
Output buffer      East edge                             ``ifec_output_buffer``
=================  ====================================  =============================================

Each macro has all its pins on one vertical edge on M4, the west edge when
unmirrored. The west column is mirrored about the vertical axis so that its
pins face east, and the east column is unmirrored so that its pins face west.
Both columns therefore face the channel, and bank 0 takes the west column and
bank 1 the east. Macros are never rotated, because M4 runs horizontally and
the pins must stay on a vertical edge. The two macros of a column stand 0.864 um
apart, because abutted macros put the upper one's lowest M4 pin within
spacing of the lower one's obstruction. Forward write data crosses the west
column on M6, since the macros block M1 to M4. Read data leaves the north end
of the channel for the combine, which also takes the candidate sums from the
backward array to its east.

The plan gave each array a region of at least 50 um on each side (section
9.3). At the frozen outline the core is 185.4 um wide, and the widths across
it are given in the following table, as the floorplan of R05 drew them.

======================================  ================
Item                                    Width
======================================  ================
West strip                              6.0 um
Forward array, 70 um tall               34.2 um
SRAM group, 33.25 + 26 + 33.25 um       92.5 um
Backward array, 103 um tall             30.8 um
Output buffer                           9.0 um
Core width                              185.4 um
======================================  ================

The arrays are therefore tall columns narrower than the plan's 50 um, with
about the area of a 50 um square. Global route of R05 shows no overflow in
either array region, because the placer lays the butterflies along the long
side, and the floorplan check does not test a minimum side. The combine has
the width of the SRAM group and about 40 um of height above it.

The pins are placed on the edges given in the following table.

=====  =======================================================  =====
Edge   Ports                                                    Pins
=====  =======================================================  =====
West   ``clk``, ``rst_n``, ``in_*``                             12
East   ``out_*``                                                14
North  ``aclk``, ``aresetn``, ``axi_*``                         100
South  ``scan_en``, ``scan_in``, ``scan_out``                   33
=====  =======================================================  =====

9.3 Size of an array region
---------------------------

An array holds three butterflies of five stages over 32 positions, and about
960 of their wires cross a horizontal cut through the middle of the array.
The vertical layers M3 (36 nm pitch), M5 (48 nm) and the two thirds of M7
(64 nm) that the lane buses leave free give about 59 tracks a micron, and
about 43 remain once global routing keeps a quarter in reserve. In a region
25 um wide the butterflies alone would fill about 90% of these tracks. At
50 um they fill about 45%, which leaves the rest for the units' own nets and
the clock. The narrower columns of the frozen outline route, as section 9.2
says, so the cut estimate above is an upper bound for this netlist.

At ``ACS_UNITS`` = 64 a butterfly spans 64 positions. Each butterfly is a
six-dimensional cube, so any cut that splits the 64 units in half is
crossed by 512 wires a butterfly, 1,536 for the three, whatever the
arrangement of the units. This outline cannot hold such arrays, and the
derivative has a floorplan of its own (section 14.4).

9.4 Routing and power grid
--------------------------

Signals are routed on M1 to M7. The use of each layer is given in the
following table.

=====  ==========================================================
Layer  Use
=====  ==========================================================
M1     Cell pins, supply rails
M2     Signals, supply rails
M3     Signals
M4     Signals, macro pins
M5     Signals, supply straps
M6     Signals, supply straps, write data over the west column
M7     Signals on two tracks of every three, via stacks M6 to M8
M8     Supply mesh
M9     Supply mesh, block supply pins
=====  ==========================================================

Every third M7 track over the whole block is reserved for the lane buses
that cross the slice array. Each reserved track is a routing blockage in the
block and stays open in the LEF, where only the M7 tracks that the block
uses are obstructed. The via stacks between M6 and M8 stand on the other
tracks.

The M9 straps are the block's supply pins for VDD and VSS. The static drop
from those pins to any cell must stay under 3% of the supply on each net, at
the power of the sustained workload with 3 mW added for each SRAM.

10 Clock structure
==================

``clk`` enters on the west edge and ``aclk`` on the north edge. ``aclk`` is
divided by 2 from ``clk`` at the chip's clock generator. The two trees are
built and balanced together, and the registers of both domains see the
coincident edges aligned.

The rising edge of ``aclk`` must lie within 20 ps of the coincident rising
edge of ``clk`` at the block pins. This limit binds chip integration, and the
constraints add it to the uncertainty of every path between the two clocks
in both directions. The resulting uncertainties are given in the following
table.

===========================================  =======  =======
Paths                                        Setup    Hold
===========================================  =======  =======
Within ``clk`` or within ``aclk``            36 ps    8 ps
Between ``clk`` and ``aclk``, both ways      56 ps    28 ps
===========================================  =======  =======

The trees keep the skew of each clock over its registers, and over the SRAM
clock pins, within 60 ps (5% of the ``clk`` period) at SS and FF, and the
mean register arrivals of the two clocks within 30 ps of each other. The
clock skew check of ``make signoff`` holds the routed block to both.

Each SRAM clock pin must also arrive within a window of the mean ``clk``
arrival at the registers, at SS and at FF. The windows come from the SRAM
paths of the leakage-recovered database of release 1.0 (``13_leakage``,
mode ``func``, as ``make sram-paths`` reports them). A pin that arrives
later by d loses d of write hold (registers into the SRAM) and of read
setup (SRAM to registers). A pin that arrives earlier by d loses d of write
setup and of read hold. The read hold is counted without the SRAM's own
clock-to-output (196.2 ps after the 10% derate), because the view is typical
only and the macro at FF may be faster by an amount that no view gives. Each
window is therefore the offset less the smaller of write setup and read hold
without clock-to-output, up to the offset plus the smaller of write hold and
read setup, rounded inward to whole picoseconds. The measured figures and
the windows are given in the following table.

==========================  ======  ========  ========  =======  ========  =======  ==============
SRAM (``u_store.``)         Corner  Offset    Wr setup  Wr hold  Rd setup  Rd hold  Window
==========================  ======  ========  ========  =======  ========  =======  ==============
``u_bank0_high.u_macro``    SS      -59.1     674.0     106.0    195.2     242.6    -105 to +46
``u_bank0_low.u_macro``     SS      -33.6     709.5     111.3    167.9     224.9    -62 to +77
``u_bank1_high.u_macro``    SS      -47.0     643.6     109.7    171.8     239.9    -90 to +62
``u_bank1_low.u_macro``     SS      -32.9     693.6     113.0    150.2     245.8    -82 to +80
``u_bank0_high.u_macro``    FF      -41.7     904.5     25.0     571.8     205.8    -51 to -17
``u_bank0_low.u_macro``     FF      -17.8     927.4     26.3     538.9     210.4    -32 to +8
``u_bank1_high.u_macro``    FF      -31.2     898.1     24.8     555.3     209.8    -44 to -7
``u_bank1_low.u_macro``     FF      -17.0     926.9     26.8     533.8     222.8    -43 to +9
==========================  ======  ========  ========  =======  ========  =======  ==============

All figures are in ps. The write hold at FF binds the late side, and the
read hold without clock-to-output the early side at FF, so a pin moved one
buffer up its tree falls outside its window while the skew limits above can
still pass. The clock skew check holds each pin to its window.

Clock gates are the kit's ICG cells behind ``ifec_clock_gate``. They gate
the input buffer slots, each ACS array while no codeword is in flight, the
output buffer slots, the two counters and the register file.

Hold at the SRAM inputs is met first by clock skew toward the macros and
then by hold buffers in the channel. About 900 macro inputs may need up to
five buffers each at FF.

In mode ``shift`` the tester drives ``clk`` and ``aclk`` at 100 MHz.
``scan_en`` is 1 while the chains shift and falls to 0 for the capture
pulse, with the clocks running. From release 1.1 the shift constraints
(``constraints/shift_se.sdc``) time ``scan_en`` as an input on the shift
clocks with the mode's port budget, 0 to 4.0 ns, like every other port of
the mode, so its setup and hold into every SE pin are timed at SS and FF,
and the capture paths at the 10 ns period. Release 1.0 held ``scan_en`` at 1
by case analysis (``constraints/shift.sdc``), which left its transitions
untimed.

11 ACS loop timing
==================

The update of every state, permutation included, must complete in one
``clk`` cycle in each array, because the recursion cannot be pipelined. At
SS 0.63 V 100 C about 1,150 ps remain for clock to output and logic once the
36 ps setup uncertainty and the setup time of the capture flip-flop are taken
from the 1,205 ps period. 5% OCV applies on top.

Estimated from the SS tables, a loop with the add and the compare in series
takes the delays given in the following table.

=================================================  ================
Step                                               Delay
=================================================  ================
Clock to output, RVT scan flip-flop                114 ps
Add of source metric and branch metric, 7 bits     234 ps
Modulo compare with valid flags                    260 ps
Permutation, select and wires                      about 460 ps
Total                                              about 1,065 ps
Total with 5% OCV                                  over 1,110 ps
=================================================  ================

That form leaves almost no margin, and none once the butterflies stretch
across a wide region. The ACS unit therefore compares ahead of the select.
Each pairwise compare tests the difference of two source metrics against
the difference of their branch metrics, which is fixed for the section and
computed ahead in ``ifec_branch_metric``. The four sums are formed in
parallel and only feed the select, so the add leaves the series path. The
loop registers (about 1,500 flip-flops, 3% of cells) are LVT or SLVT, and
the arrays stay compact (section 9.3).

Every placed or routed run reports the worst loop paths of each array
separately, at SS with 5% OCV, scan flip-flops and uncertainty included. The
threshold-voltage plan of section 12 is set from these paths.

The combine, SRAM and output paths are pipelined within the latency budget
of section 5.4. The macro's Liberty view is typical only (218 ps clock to
output, 50 ps setup and hold) and is derated by 10%. Every figure that rests
on it is an estimate.

12 Threshold voltage and leakage
================================

The netlist that is handed off must meet the limits in the following table,
counted over the standard cells without tap, fill and decap cells.

=======  ==============
Flavour  Share of cells
=======  ==============
SLVT     28% at most
RVT      30% at least
=======  ==============

The flavours are assigned as given in the following table.

=======  ====================================================================
Flavour  Logic
=======  ====================================================================
LVT      ACS arrays and their loop registers
SLVT     Only the loop paths that need it
RVT      Input and output buffers, SRAM channel, combine, control, registers
         and hold buffers, about 45% of cells
=======  ====================================================================

The database that first signs off may use more SLVT than the limit allows.
Leakage is then recovered by an ECO on that database, and the frozen design's
RTL and scripts stay unchanged. A script swaps cells to a higher threshold
flavour where the slack allows it, and placement and routing stay as they are
because the ASAP7 flavours share footprints. Clock tree cells and the SRAMs
are not swapped. The swaps must leave 20 ps of setup slack at SS and 10 ps of
hold slack at FF in the layout timing, or the slack of the signed-off
database where that is smaller. The setup floor is the larger because
sign-off reads the swapped paths about 5 ps slower than the layout timing
does. The ECO has its own sign-off
configuration with the same limits, a frozen table and the Vt mix as its own
target, and the recovered database must meet every timing target. Leakage at
TT 25 C is reported before and after the recovery.

13 Verification plan
====================

The testbench is self-checking and compares every output pair with the
reference model bit for bit. Each level's design JSON sets the define
``IFEC_ACS_UNITS`` for the testbench, which selects the design (``ifec`` or
``ifec64``) and derives every size-dependent figure from it, since the
testbench does not override parameters. Both levels run the same twelve runs
with the same checks. The rules are covered as
given in the following table.

====================================  =======  ==================================================================
Rule                                  Section  Covered by
====================================  =======  ==================================================================
Column order and code                 2.1      Model test of the column rules and of every test codeword
Decoding, bit for bit                 2.3      Random codewords at several noise levels, compared with the model
Clamp of -8, ties                     2.3      Codewords with -8 inputs and codewords built to give an LLR of 0
Valid flags at the trellis end        2.4      Directed codeword (all zero, every LLR +3 except -2 on codeword
                                               bit 61, which must decode to +4), random codewords compared on
                                               bits 56 to 61, assertion that every max-tree winner is valid
LLR bound                             2.4      Assertion that every LLR lies within ±21 before the clip
Input contract                        4.1      Early start (one during a complete codeword's backward pass), a
                                               32nd pair, pairs while disabled, pairs in consecutive cycles at
                                               32 units, pairs while ``rst_n`` is low
Throughput and latency                5.4      Sustained workload of at least 10 codewords at the closest
                                               spacing, printing the mean output spacing and largest latency,
                                               with an assertion on every codeword's latency
Bank, slot and SRAM use               5.5      Assertions on SRAM read and write, bank and slot reuse,
                                               reads after writes, boundary 30 in the write register and
                                               backward idle cycles, in every run at both sizes
Registers                             6        Register run (reset values, WSTRB, a CLIP write of 0, unmapped
                                               addresses, counter clears, a clear and an increment in one
                                               cycle, counters preset near the top of their range)
CTRL reset value of release 2.1       6, 7     Reset-value check of the patched testbench, and its
                                               ``aresetn``-alone run in mid-codeword compared bit for bit
                                               with the reference model
CTRL and CLIP sampling                6        ENABLE and CLIP changed between and within codewords
AXI4-Lite collisions                  6        Reads and writes of one register meeting at one edge and at
                                               adjacent edges, in both orders
Core reset                            7        ``rst_n`` alone in mid-traffic with an AXI4-Lite access at every
                                               ``aclk`` edge of the reset and the first after it, a one-cycle
                                               pulse while ``out_valid`` is high, a start pair at the exit edge
Register reset                        7        ``aresetn`` alone in mid-traffic with CLIP set away from its
                                               reset value first, an access at the first edge after it
Reset through clock gates             7        Four-state simulation from all X, no control output unknown
Scan chains                           8        Shift simulation through every chain
Floorplan                             9        Floorplan check on the placed design (utilization, keep-outs,
                                               pin sides, macro orientation, regions, chains, routing layers)
Array region size                     9.3      Global-route overflow report, zero on M2 to M7 before the
                                               outline is fixed
M7 reservation                        9.4      Floorplan check of the blockages, and the LEF check at hand-off
Static IR drop                        9.4      Sign-off IR check
Crossing uncertainty                  10       Sign-off timing of the paths between ``clk`` and ``aclk``
ACS loop                              11       Loop report of every placed or routed run
Vt mix and leakage                    12       Vt-mix count of the signed-off netlist, leakage at TT 25 C
                                               before and after the recovery
Spare cells                           15       ``make check-spares`` on ``6_spares.def`` and the hand-off DEF,
                                               spare cells kept in the log of ``13_leakage``, spare class of
                                               the Vt report, 16 chains and the scan shift test
Metal-only ECO                        16       Sign-off of ``signoff/ifec_metal_eco.toml`` (equivalence with
                                               the synthesized patched RTL, patched testbench), LEF equal to
                                               the spared base's, DRC of every window with changed wires
====================================  =======  ==================================================================

The RTL assertions are judged only after the registered copy of ``rst_n`` has
been low at a clock edge. Until the first reset has acted, the registers,
the copy among them, hold whatever start state the simulator gave them, and
a check of that state would report faults that the design cannot have once
it is reset.

14 Derivative ifec64
====================

14.1 Level
----------

The derivative ``ifec64`` is the decoder of sections 1 to 13 with 64 ACS
units a direction. Its top module ``ifec64`` (``rtl/ifec64.sv``) holds
``ifec`` with ``ACS_UNITS`` = 64 as ``u_ifec`` and has exactly the ports of
``ifec``, so every flat instance name starts with ``u_ifec.`` and the
hand-off cell has its own name. Clocks, modes, port budgets, the register
map, the SRAMs and the sign-off corners are those of ``ifec``. The level is
built with ``make DESIGN=ifec64`` in ``build/ifec64`` from ``rtl/ifec64.f``
and the settings of ``flow/ifec64/config.tcl`` over those of ``ifec``, and it
is signed off by ``signoff/ifec64.toml`` against the limits of
``signoff/ifec64.limits.toml``. It keeps the function of release 2.0, in
which CTRL resets to 1, and its layout has no spare cells. Its main figures
are given in the following table.

======================================  ===============================================
Item                                    Value
======================================  ===============================================
ACS units a direction                   64, one state each, one section a cycle
Input contract                          a pair in any cycle, starts at least 31 apart,
                                        counted from X after a core reset
Codeword period                         31 cycles
Latency, pair 30 to first output pair   37 cycles (limit 71)
Backward array idle a codeword          3 cycles at least
Cells, synthesized (R21)                75,095 (9,934 flip-flops)
Cells, placed and routed (R21)          81,793 and 87,363 standard cells
                                        without taps and fill
Cell ceiling                            174,000
======================================  ===============================================

14.2 Schedule
-------------

The schedule is the 64-unit column of sections 5.4 and 5.5. Unit u of an
array owns state u. Each butterfly is a six-stage XOR network over 64
positions, built as two lanes of the five-stage ``ifec_permutation`` behind
a half select, and there is no holding register. The edges of the workload
run at the closest spacing, with a pair every cycle and starts 31 cycles
apart, are given in the following table, counted from the edge t that takes
pair 30. They agree with section 5.4.

===================================================  ==========================
Step                                                 Edge
===================================================  ==========================
Forward update of section k                          p(k)+2
Word k+1 of the bank written                         p(k)+4, word 29 at t+2
SRAM read of word k                                  t+2+(30-k), word 29 at t+3
Boundary 30 from the write register to the combine   t+3, never through the SRAM
Pair k replayed into the branch metrics              t+1+(30-k), pair 3 at t+28
Backward update of section k                         t+2+(30-k)
LLRs of section k leave the combine                  t+7+(30-k)
First output pair taken                              t+37
===================================================  ==========================

Boundary 30 has no spare edge: a backward pass that started one edge later
would give the combine the next codeword's start values. Measured in the
same run, the last bank read of a codeword (t+29) lies 9 edges before the
next write of that bank, the last replay (t+28) 8 edges before the next
push into that slot, and the last send of an output slot 7 edges before its
next write. Assertions in the RTL check at both sizes that no bank word is
read before the codeword that owns the bank has written it, that the write
register still holds boundary 30 when the combine takes section 30, that no
SRAM is read and written in one cycle, and that the backward array is idle
at least 3 cycles a codeword.

The combine is that of section 3 with one change at 64 units. Its stage 2
holds the transition sums alone, and stage 3 takes three max levels, because
the forward metrics come from the read register in the SRAM channel, a long
wire away. The first two of those levels take the largest of four sums from
six comparisons side by side (``largest4``), for about the delay of one
comparison and two mux levels, and ``make check-largest4`` compares it with
two levels of ``larger`` for every input. The pipeline keeps its five
stages. The read register of the SRAM channel takes its bank and bypass
selects from four copies of each select register, one for each quarter of
the word, loaded from the combine's ``section_slot`` and ``section_first``
on the same edge, so that no select drives more than 119 of the 455 mux
bits.

14.3 Size
---------

The RTL of the freeze (section 14.8) synthesized to 75,235 cells and 9,934
flip-flops, 10,456.0 um2 of cells, and 11,180.2 um2 once every flip-flop is
counted at the area of its scan twin. With the counters' clock gates the
RTL synthesizes to 75,095 cells (R21). The array and combine regions hold
88% of the placed cells. The first synthesis at 64 units, before the
changes of section 14.2, had 72,419 cells. The block of run R21 has 81,793
standard cells without taps once placed and 87,363 once routed, with clock
trees and 4,019 hold buffers, below the plan's estimate of 87,000 cells at
placement and well inside the ceiling of 174,000.

14.4 Floorplan
--------------

The outline is frozen with the RTL (section 14.8). The floorplan stage
derived it by the rule of section 9.1 from the scan-inserted netlist of the
frozen RTL, as given in the following table, and ``flow/ifec64/config.tcl``
now fixes it.

=============================================  ==============================
Item                                           Value
=============================================  ==============================
Standard cells, scan-inserted                  11,180.2 um2 (75,235 cells)
SRAM, four macros                              6,224.4 um2
Core area at 46%                               37,836 um2
Die height H, from (1.25 H - 4.32)(H - 4.32)   177.87 um
Core rounded to 643 rows and 4,039 sites       218.106 x 173.610 um
Die                                            222.426 x 177.930 um
Die area                                       39,576.26 um2
Aspect ratio of the die                        1.2501
Starting utilization of the core               45.96%
=============================================  ==============================

Data flows from west to east as in ``ifec``, and the SRAM group, its
channel and the combine above it keep their places. Full-height strips on
the west and east edges would leave each array a column of only 51 to 53 um
of this core, against the 57 um that a 64-unit butterfly needs to keep the
wire density of the routed 32-unit arrays. The input strip therefore holds
only the north end of the west edge and the output strip the south end of
the east edge, each with its stream pins, and the arrays reach the core's
sides below and above them. The regions on the frozen outline (run R12) are
given in the following table.

=================  ==========================  =====================  =======
Region             Place                       Size                   Fill
=================  ==========================  =====================  =======
Input strip        West edge, north end        6.0 x 80.0 um          42%
Forward array      South-west corner           60.5 x 86.6 um         52%
SRAM group         South centre                92.5 x 94.5 um         macros
Combine            Above the SRAM group        92.4 x 71.0 um         46%
Registers          North edge, centre          80.0 x 6.0 um          6%
Backward array     North-east corner           60.9 x 113.1 um        52%
Output strip       East edge, south end        11.1 x 60.0 um         62%
=================  ==========================  =====================  =======

The forward array stands beside the bank column that it writes, and the
backward array's whole west side faces the combine, which takes its 2,048
candidate-sum wires across that edge on M2, M4 and M6. The arrays are
filled to 52%, and an 8 um band of the backward array along that edge is
held to 40% of cells, so that these layers keep their tracks. The forward
branch-metric registers, which drive every unit of their array, stand in the
forward region, so that their fan-out trees start inside the array. The
control and the backward branch metric unit are left to the placer. The
units of each
array lie along its long side. Pins stand on the edges of ``ifec``, every
third M7 track is reserved, and there are 16 scan chains, one of them for
``aclk``.

Two corners of the core hold no cell: the north-west corner beside the input
strip, about 55 x 86 um, and the south-east corner below the backward array,
about 50 x 60 um. They stay empty for a measured reason. Two variants placed
and globally routed on this outline used that space: A filled the arrays to
46% with shorter strips, and G filled them to 47% with an output strip
45 um tall. Both lengthened the paths that the corners would carry, to a
worst setup at placement of -231 ps (A, on the backward branch metrics) and
-183 ps (G), against +10.7 ps with the corners empty, and G left 73 tracks
of overflow at placement against 36 (run R12).

14.5 Power grid and IR drop
---------------------------

The grid is that of section 9.4, and the pitch of its M8 and M9 mesh is
derived from the derivative's first workload power figure, 60.0 mW at global
route of the first trial. On the trial core that is 1.065 times the power
density of ``ifec`` (40.8 mW on 27,329 um2 with a 21.6 um mesh), so the
pitch is 21.6 / sqrt(1.065) = 20.93 um, 20.88 um on the M9 tracks, which
keeps the mesh drop near that of ``ifec``. On the placed trial the workload
draws 61.3 mW with the SRAMs at 3 mW each, and the static drop estimated at
global route is 1.86% on VDD and 1.38% on VSS, before any clock tree
(``make power-estimate``, run R10). These are estimates, and the limit of 3%
a rail is judged by sign-off on the routed block. On the block of R21
sign-off (run R22) reads 64.83 mW and a drop of
1.39% (9.74 mV) on VDD and
1.27% (8.86 mV) on VSS.

14.6 Threshold voltage
----------------------

The loop paths of an array are nearly alike, so a choice by slack would
take every loop cell to SLVT, about a third of the block. The flavours are
therefore chosen by stage of the ACS loop, as given in the following
table.

=========================================  ========================================
Cells                                      Flavour
=========================================  ========================================
State registers of each array              SLVT
Compare and select cells of the ACS units  SLVT in order of slack up to 12% of the
                                           block, LVT beyond it
Butterflies                                LVT
Other cells of the arrays                  LVT or RVT as synthesized
Combine, input and output buffers, SRAM    RVT
channel, control, registers, hold buffers
=========================================  ========================================

The stage of a cell is found from the netlist's structure, because synthesis
keeps names on registers only. The loop of an array is the set of cells in
both the fan-out and the fan-in of its state registers, and a loop cell that
reads a net derived only from the mask and half-select registers is a
butterfly. The layout applies the plan after the scan swap, keeps every
cell's flavour through sizing, restores the plan after every repair of the
placement, clock-tree, routing and ECO stages, counts the cells by region,
flavour and class after each, and stops a stage whose mix breaks it. On the
placed trial of R10 the block had 10.4% SLVT and 39.9% RVT cells, and the
routed block of R21 has 9.7% and 42.8%, against the limits of 28% and 30%.

14.7 Timing at placement
------------------------

The placed trial's setup slack at SS, with ideal clocks, 5% OCV and the
locked uncertainty, is given in the following table (run R10). The loop
rows count the paths from the state registers of an array to their own D
pins.

=============================================  ============  ============
Paths                                          Placement     Global route
=============================================  ============  ============
Worst of the block                             +0.8 ps       -0.4 ps
Forward ACS loop                               +133.4 ps     +117.6 ps
Backward ACS loop                              +112.6 ps     +81.9 ps
Forward branch metrics into the state          +137.9 ps     +119.0 ps
registers
Backward branch metrics into the state         +44.5 ps      +54.5 ps
registers
=============================================  ============  ============

The worst path of the block at global route runs from the combine's tag
into the read registers of the SRAM channel. Before the forward
branch-metric registers stood in their array's region, their paths into the
state registers were the worst of the block, at -84.1 ps at placement and
-51.9 ps at global route (run R10).

14.8 RTL freeze
---------------

The derivative's RTL is frozen at commit 969cbc8, the last change of
section 14.2. The outline of section 14.4 is derived from the scan-inserted
netlist of that commit, and the routed layout and sign-off run of R12 are
on that outline. A later change to the 64-unit branch of the RTL needs the
outline derived again. The 32-unit netlist of that commit is byte-identical
to release 1.1's. The counter change of R21 is in the output buffer that
both sizes share, and the outline stays.

14.9 Clock trees
----------------

The ``clk`` and ``aclk`` trees are built on the placement as in section 10,
with the clock gates of the RTL, and with four changes for the size of the
derivative, each set in ``flow/ifec64/config.tcl``:

- The regions are lifted while the tree builder runs and put back after it.
  With them in place the legal placement kept the leaf buffers of an array
  outside it, and the builder's own skew estimate was 115 ps; with them
  lifted it is 23.8 ps (R12). Clock, repair and hold buffers then join the
  region of most of the cells that they connect, and move into it only if
  they stand outside.
- The branches behind a clock gate with 200 registers or more move up the
  tree one buffer at a time while their latest register comes after the
  latest ungated register at SS, and a move that puts their earliest
  register more than 5 ps before the earliest ungated one is taken back.
  Routed with the builder's balance alone, the gated array registers came
  up to 60 ps after the rest and the skew was 78 ps. In R21 the backward
  candidate gate (2,055 registers) and the forward metric gate (512) moved
  one level, and the backward metric gate stayed.
- ``aclk`` is balanced against ``clk`` with delay buffers on its root until
  it arrives 27 ps ahead of ``clk`` in the placement estimate, the mean of
  the two corners by which the routed ``aclk`` registers had come after the
  ``clk`` registers (38.5 ps at SS and 15.6 ps at FF) when balanced to zero.
- Each SRAM clock pin hangs on the leaf net of the register tree nearest
  to it, through a buffer of its own, where ``ifec`` taps two levels higher.
  Tapped higher, the SRAMs of the derivative came before the early side of
  their windows at FF.

The SRAM clock offset windows of the derivative come from its own SRAM
paths by the method of section 10, on the routed block of R12 (``11_final``
with the parasitics of ``10_eco``), and ``flow/ifec64/sram_windows.tcl``
holds them, written by ``make sram-windows``. The measured figures and the
windows are given in the following table, in ps.

==========================  ======  ======  ========  =======  ========  =======  ==============
SRAM (``u_ifec.u_store.``)  Corner  Offset  Wr setup  Wr hold  Rd setup  Rd hold  Window
==========================  ======  ======  ========  =======  ========  =======  ==============
``u_bank0_high.u_macro``    SS      48.6    569.6     187.2    218.7     257.1    -12 to +235
``u_bank0_low.u_macro``     SS      37.0    616.5     177.7    143.6     278.8    -45 to +180
``u_bank1_high.u_macro``    SS      43.6    554.0     191.4    211.7     251.6    -11 to +235
``u_bank1_low.u_macro``     SS      37.1    608.2     158.9    142.6     280.8    -47 to +179
``u_bank0_high.u_macro``    FF      22.5    874.5     50.6     575.2     219.0    0 to +73
``u_bank0_low.u_macro``     FF      18.5    894.6     52.0     519.9     233.8    -19 to +70
``u_bank1_high.u_macro``    FF      24.4    864.5     46.0     566.3     220.2    +1 to +70
``u_bank1_low.u_macro``     FF      18.5    892.7     41.7     522.3     234.4    -19 to +60
==========================  ======  ======  ========  =======  ========  =======  ==============

As at ``ifec``, the read hold without the SRAM's clock-to-output binds the
early side at FF. A pin moved two buffers up its tree falls outside its
window (the fault ``sram_clock_on_early_branch`` of
``signoff/ifec64.toml``); one buffer up, past its own buffer only, it
stays inside.

The skew and insertion delay of the routed trees of R21, from ``make
check-clock-skew`` on the hand-off database (``13_leakage`` with its
extracted parasitics), are given in the following table, in ps.

=======  ======  =========  ======  ===========  ===========  ======
Clock    Corner  Sinks      Count   Insertion    Mean         Skew
=======  ======  =========  ======  ===========  ===========  ======
clk      SS      registers  9,875   282.9-342.6  307.3        59.7
clk      SS      SRAMs      4       331.5-363.8  340.0        32.2
clk      FF      registers  9,875   170.6-217.5  189.4        47.0
clk      FF      SRAMs      4       196.9-220.8  203.4        23.8
aclk     SS      registers  59      292.2-298.4  295.3        6.1
aclk     FF      registers  59      169.1-173.1  171.2        4.0
=======  ======  =========  ======  ===========  ===========  ======

The mean ``aclk`` register arrival lies 12.0 ps (SS) and 18.2 ps (FF)
before the mean ``clk`` arrival, within the 30 ps of section 10. The
register skew of ``clk`` at SS is 0.3 ps inside the limit of 60 ps.

The windows in ``flow/ifec64/sram_windows.tcl`` were not derived again
for the layout of R21. Its SRAM offsets lie inside them, at +24.2 to
+56.5 ps at SS and +7.5 to +31.4 ps at FF. Its own SRAM paths (``make
sram-paths`` on the hand-off) allow less than the windows on the late side
at both corners, with a latest offset of +126.6 to +217.3 ps at SS and
+52.1 to +65.4 ps at FF, and on the early side of ``u_bank1_high`` at SS,
with an earliest offset of -8.1 ps against the window's -11 ps.

14.10 Layout constraints
------------------------

The layout stages from the clock tree on read ``constraints/ifec64_layout.sdc``,
and placement and sign-off read the constraints of ``ifec``. The file
sources ``constraints/func.sdc`` and changes three things:

- ``scan_en`` is not held at 0, so that it is timed into every SE pin and
  clock gate with its minimum input budget, the same as in mode ``shift``,
  and hold repair at FF covers the scan enable tree and the chains from the
  first tree on.
- Setup from ``scan_en`` is a false path in this file alone. In mode
  ``func`` the pin is held at 0, and a setup check at the 1.2 ns period
  would only size the tree for a transition that does not happen in that
  mode; sign-off times its setup in mode ``shift`` at the 10 ns period.
  Without it the tree stage reported setup misses on these pins, which no
  mode has.
- The SRAM clock pins keep 20 ps more hold uncertainty, because on the
  first routed trial, with the SRAMs tapped two levels above the registers'
  leaf nets, the early side of their windows at FF lay within 20 ps of the
  offsets. The extra margin widens only the late side of a window, the
  write hold at the SRAM inputs. Run R13 judged it again from the windows
  of R12's routed block, where the SRAMs sit on the leaf nets (section
  14.9): at FF the early sides lie 22.8 to 38.6 ps before the offsets,
  beyond the 20 ps that set the margin, so by the windows alone it could
  go. On that block 1,659 of the 3,614 hold cells served the 552 SRAM
  input pins, 1,653 of them in the SRAM channel, where 10 of the 23 tracks
  of overflow after hold repair lay. Without the margin, trial H of R13 put
  1,043 hold cells on SRAM inputs and left 2 tracks of overflow in the
  channel. But both builds without it, trial H and R12's floorplan with the
  margin dropped alone, left setup at SS after routing at 20.7 and 17.3 ps
  against R12's 32.0 ps: the setup repair after the clock tree, which also
  weighs hold, took another course from its first pass. The margin
  therefore stays at 20 ps in release 2.0. On the hand-off of R21 the read
  hold at FF leaves 27.8 to 32.8 ps without the SRAM's clock-to-output,
  and the offsets lie 7.5 ps (``u_bank0_high``) to 30.4 ps after the early
  sides of the windows.

The ECO after routing repairs hold to 12 ps wherever the extracted block
has less than 10 ps, the aim for the scan-enable pins, and hold repair keeps
50 ps of setup slack on the paths it delays, after delay cells on the
combine's stage 3 inputs had cost those paths up to 48 ps once routed.

14.11 Timing of the routed block
--------------------------------

The worst slack of each group on the routed block of R21, from the flow's
own timing with extracted parasitics (``reports/10_eco.groups.rpt``), is
given in the following table, in ps. The branch-metric groups count the
paths from the branch-metric registers into the state registers of an
array, and the scan enable group the hold into every SE pin. Section 14.12
gives sign-off's figures.

=================================  ========  ========  ========  ========
Group                              Setup SS  Setup FF  Hold SS   Hold FF
=================================  ========  ========  ========  ========
Block                              +3.7      +336.3    +29.8     +12.1
Forward ACS loop                   +120.8    +592.1    +48.5     +25.0
Forward branch metrics             +126.9    +599.9    +108.2    +47.4
Backward ACS loop                  +133.5    +585.1    +58.6     +29.3
Backward branch metrics            +75.5     +528.3    +106.1    +33.5
Scan enable pins                   n/a       n/a       +132.4    +51.6
=================================  ========  ========  ========  ========

14.12 Sign-off of the routed block
----------------------------------

``signoff run signoff/ifec64.toml`` signs off the routed block of R21 in
modes ``func`` and ``shift`` at SS, TT and FF. Its main figures from run
R22 are given in the following table, and run R22 gives the worst path of
each group.

=========================================  ==================================================
Item                                       Sign-off (R22)
=========================================  ==================================================
Setup, func, SS / TT / FF                  +13.7 / +303.6 / +368.7 ps
Hold, func, SS / TT / FF                   +28.9 / +18.0 / +11.6 ps
Scan enable hold, shift, SS / FF           +146.3 / +61.8 ps
Clock skew, port skew ``clk``, SS          56.5 ps; 20.1 ps (func), 33.5 ps (shift)
Slew and load                              0 pins over; worst 234.2 ps, 12.23 fF
Static IR drop, VDD / VSS                  1.39% / 1.27%
Power, workload at TT                      64.83 mW
Routing, DRC, LVS                          0 violations, 0 markers, pass
=========================================  ==================================================

The first whole run failed on slew only: delay cells of the hold repair
after global route drove the ``ce_in`` nets shared by two SRAMs beyond
0.32 ns at SS. The ECO now repairs the drivers after each hold repair
while any pin is over its limit.

14.13 Leakage recovery
----------------------

The hand-off database of ``ifec64`` is the leakage recovery of its routed
block, made by the stage ``13_leakage`` that ``ifec`` uses: threshold
swaps only, between flavours that share footprint and pins, so that no
cell moves and no wire changes. Cells that drive a clock net keep their
flavour. Every SLVT cell whose worst setup slack leaves a step's margin
above the floor goes to LVT, then every LVT cell to RVT, in steps of 300
down to 0 ps, and the swaps of each step are undone on every path that
falls below the floors of 20 ps setup and 10 ps hold, both modes, SS and
FF. The hold floor covers the scan-enable pins, which the layout
constraints of ``ifec64`` time from the clock tree on, this stage
included.

On the routed block of R21 the stage swapped 27,778 of 82,984 candidate
cells (360 clock cells kept): 19,390 LVT to RVT, 6,307 SLVT to LVT and
2,081 SLVT to RVT. The stage's Vt report (``reports/13_leakage.vt.rpt``)
gives the mix by region and class. The results are given in the following
table, from sign-off (run R22) at SS for setup and FF for hold, with the
Vt shares from ``make check-vt-mix`` (run R21).

=========================================  ============================  ============================
Item                                       Routed                        Recovered
=========================================  ============================  ============================
SLVT / LVT / RVT share of cells (R21)      9.7 / 47.6 / 42.8%            0.1 / 32.6 / 67.3%
Setup, func, SS                            +13.7 ps                      +10.5 ps
Hold, func, FF                             +11.6 ps                      +12.3 ps
Scan enable hold, shift, SS / FF           +146.3 / +61.8 ps             +146.2 / +61.7 ps
Leakage at TT 25 C, cells / SRAMs          0.1227 / 0.5156 mW            0.0319 / 0.5156 mW
Leakage at TT 25 C, total                  0.6383 mW                     0.5475 mW
Power, workload at TT                      64.83 mW                      63.54 mW
Static IR drop, worse rail                 1.39% (9.74 mV)               1.35% (9.42 mV)
=========================================  ============================  ============================

The recovery cuts the standard-cell leakage by 74%, and the
block's by 14%, since the four SRAMs hold 94%
of the recovered block's leakage and their view is typical only.

15 Spare cells
==============

From release 2.1 the layout of ``ifec`` carries groups of spare cells, so
that a change of function can be made in metal only, as on a taped-out
block. The spared base is built from the sources in ``rtl/`` and keeps the
old function, in which CTRL resets to 1.
Section 16 makes the change of release 2.1 on it. ``ifec64`` has no spare
cells.

15.1 Mix
--------

Every group holds the 13 cells of the following table and one TIELOx1,
whose output ties every input of the group low. The outputs are left open.

=========  =====  ==========================================================
Cell       Count  Use in an edit
=========  =====  ==========================================================
INVx1      2      Polarity of a net or of a select
NAND2x1    1      General logic
NOR2x1     1      General logic
AND2x2     1      Holding a net at 0 under a condition
OR2x2      1      Holding a net at 1 under a condition
AO21x1     1      Load, hold and reset terms of a register's next state
OA21x2     1      Load, hold and reset terms of a register's next state
AOI22x1    1      Two-way select, with one inverter
OAI22x1    1      Two-way select, with one inverter
XOR2x2     1      Counter, compare and parity bits
BUFx2      1      Drive of a longer edit net, split of a fan-out
SDFHx1     1      An added register, of the design's scan flop kind
=========  =====  ==========================================================

The register file, the counters, the control and the stream buffers are
built from these functions. The kit has no multiplexer, and synthesis builds
the next-state logic of the registers from AO and OA gates (the D pin of
``u_regs.ctrl_enable`` is driven by an AO221 whose cone holds an AO21), so
AO and OA gates stand in the mix. A select made from AOI22 or OAI22 needs an
inverter, and the second inverter serves a change of polarity in the same
group. NAND2 and NOR2 with the inverters make any small function that the
other cells do not.

15.2 Placement and pitch
------------------------

Each zone takes a grid of points at its pitch, round(side / pitch) points
along each side and at least one, at the centres of equal parts. The free
area outside every region, the SRAM channel and the SRAMs takes the points
of a 20 um grid over the core that lie at least half a pitch from those
boxes. That grid leaves registers of the free area beside the SRAM columns
and the arrays far from every point, so each register of the free area
farther than 13 um from every point takes a point of its own, the farthest
first, until none is left. The cells of a group go to the free sites
nearest its point, found from the rows and the cells, SRAM halos and
blockages on them, within 12 um of the point and inside the zone. The
widest cell is placed first, so that the flip-flop stands nearest the
point. The zones and their groups are given in the following table.

==============  ====================  =====  =======  ======
Zone            Size                  Pitch  Flavour  Groups
==============  ====================  =====  =======  ======
Register file   80.0 x 6.0 um         20 um  RVT      4
Input strip     6.0 x 147.4 um        20 um  RVT      7
Output strip    9.0 x 73.7 um         20 um  RVT      4
SRAM channel    21.6 x 94.5 um        20 um  RVT      5
Free area       outside the others    20 um  RVT      17
Forward array   34.2 x 70.8 um        40 um  LVT      2
Backward array  30.8 x 102.7 um       40 um  LVT      3
Combine         92.4 x 42.6 um        40 um  RVT      2
Total                                                 44
==============  ====================  =====  =======  ======

The register file, the strips and the SRAM channel hold the control, the
counters and the stream and SRAM interfaces, the logic that a change of
function is most likely to touch, and they take a pitch of 20 um. A point
then serves a part of its zone about 20 um long, whose farthest place lies
half its diagonal from the point. The strips and the register file are 6 to
9 um wide, which gives 10.2 to 11.0 um, and the parts of the SRAM channel,
21.6 x 18.9 um, give 14.4 um. Every register in these zones therefore lies
within about 15 um of a group's point, around which the group's cells stand.
The free area takes 6 points from its grid and 11 for its far registers,
which bound its registers at 13 um from a point (run R21).

The arrays and the combine are regular datapaths. A change inside an ACS
unit or a max tree would repeat over 32 units or many bits, which a few
spare cells cannot make, so their groups serve the control and select logic
of the region, and a pitch of 40 um, a quarter of the density, is enough.
Their parts are 30.8 to 46.2 um on a side, and a register lies within about
25 um of a group's point in the arrays and 31 um in the combine. At 20 um
these three regions would take 28 groups in place of 7, and the block 54
groups, 756 cells or 1.7% of its cells.

The spared base holds 44 groups of 14 cells, 616 cells in all, 1.35% of the
45,674 standard cells of ``6_spares`` without taps and 1.27% of the 48,330
of the hand-off (run R21). At that share the spares add little leakage, since the
standard cells hold about 2% of the block's leakage (0.0122 of 0.5278 mW,
run R09). The 616 spares leak 0.14 uW (run
R22). ``make check-spares`` counts the spares by zone, master and flavour
and gives the largest distance from any register to the nearest spare of
each function, between cell centres. It fails over 16 um in the 20 um
zones and over 32 um in the arrays and the combine. The spared base reads
14.3 and 24.4 um (run R21).

15.3 Flavour
------------

Spare cells are RVT outside the arrays and LVT in the forward and backward
arrays. A flavour lies in the layers below the metal, so a metal-only ECO
cannot change it, and a spare must already be as fast as the cells of the
paths that it may join. The cells of the arrays are LVT, with SLVT on the
loop paths, and the rest of the block is RVT (section 12). The Vt plan and
the leakage recovery keep the flavour of every spare (section 15.4).

15.4 Rules in the flow
----------------------

The stage ``6_spares`` runs between ``6_place`` and the clock trees, once the
scan chains are stitched and the cells are legal, because the stitcher would
otherwise try to chain the spare flip-flops. Global route and the clock
trees start from the placed stage that the level's make settings name
(``PLACED_STAGE``), ``6_spares`` for ``ifec`` and ``6_place`` for
``ifec64``, so the layout of ``ifec64`` does not depend on the spare stage. The
rules that the spares keep through the later stages are given in the
following table.

==============================  ==================================================================
Item                            Rule
==============================  ==================================================================
Names                           ``spare_gNN_<function>``, tie net ``spare_gNN_lo``
Placement                       FIXED (FIRM in the database), never moved
Combinational spares, tie nets  dont_touch, so that repair neither sizes nor removes them
Spare flip-flops                Without dont_touch or a scan chain, CLK, D, SI and SE tied low
Stages over all instances       The leakage recovery ``13_leakage`` and the Vt plan skip the
                                spares by the prefix ``spare_``. Hold repair cannot take them.
Counts                          In the Vt mix and the cell count of the signed-off netlist,
                                reported as their own class
==============================  ==================================================================

The clock tree builder stops on a flip-flop with dont_touch, so the spare
flip-flops go without it. With every input tied low they have no clock, the
tree builder ignores them and no path through them is timed, so no repair
takes them either. A register that an ECO makes from a spare flip-flop is
not on a chain and is not scan-tested. A spare has no timed pin and its
slack reads unbounded, so the leakage recovery would take every LVT spare to
RVT, and a swap of a dont_touch cell stops that stage. Every stage that
walks all instances therefore leaves the spares alone by name. An ECO clears
dont_touch only on the spares that it uses (section 16).

16 Metal-only ECO
=================

The change of release 2.1 is made on the spared base in spare cells and
metal only, as on a taped-out block. It is a patch set in ``eco/`` that make
applies in order to a copy of the sources (``make eco-src``). The frozen
sources stay as they are, and the spared base is still built from them.
``eco/01_ctrl_enable_reset_rtl.patch`` changes the reset value in
``rtl/ifec_regs.sv`` to ``ctrl_enable <= 1'b0`` under
``!register_reset_copy``. ``eco/02_ctrl_enable_reset_bench.patch`` changes
the testbench, whose register model holds the reset value of CTRL, and
``eco/03_ctrl_enable_reset_reset_x.patch`` the bench of the four-state reset
check, which writes ENABLE = 1 before its codeword. Neither
reference model holds register state (``tb/ifec_ref_model.sv`` decodes, and
``model/ifec_model.py`` takes ENABLE for each start as an input), so neither
is patched.

The stage ``16_metal_eco`` starts from the spared base's hand-off database,
``15_scan_enable``, and takes the following steps.

1. It synthesizes the patched copy (``make eco-synth``) and compares the
   next state of every register of the two syntheses on 1,024 random
   patterns of their cone inputs. Synthesis of the patched copy restructures
   logic far from the change, so the cones are compared by function. Only
   ``u_regs.ctrl_enable`` differs, and its old and new next states are then
   compared exactly over its ten cone inputs. The netlist of
   ``15_scan_enable`` must hold the old function at the register.
2. It writes the change as a gate-level edit in spare functions. For release
   2.1 that is one AND2 between the register's next-state net and its D
   pin, with the other input on the register file's reset copy. The copy is
   active low, so AND(next, ``register_reset_copy``) gives the next state
   while the copy is 1 and 0 while it is 0.
3. It takes the free spare AND2 nearest the register, clears its dont_touch
   and reconnects its pins.
4. It reroutes only the touched nets and holds the wires of every other net.
   It aims to change only M1 to M4 and their vias. No cell is added, moved,
   removed or resized.

The ECO has its own sign-off configuration, ``signoff/ifec_metal_eco.toml``,
with the limits of ``ifec``. It proves the ECO netlist equal to the
synthesized patched RTL and runs the patched testbench. The ECO database is
the hand-off of ``ifec`` in release 2.1. Its views (GDS, LEF, Liberty,
netlist, SPEF, SDC) are written from it, and its LEF must equal the spared
base's.

On the spared base of run R21 the ECO takes ``spare_g03_and2``, at
(125.118, 146.070) um and 5.0 um from ``u_regs.ctrl_enable``, and reroutes
four nets on M1 to M4 and the vias V1 to V3, with no router violation.
Run R21 (``runs/R21_counter_reset_layouts.rst``) gives the edits.

17 Fast grade ifec_fast
=======================

17.1 Purpose
------------

The fast grade ``ifec_fast`` is the decoder of release 2.1 hardened again
for a ``clk`` of 948.66 MHz, the lane's symbol rate of 26.5625 GBd divided
by 28. The period, 1/948.66 MHz or 1.05412 ns, is set to 1.0541 ns, rounded
down. A slice still decodes one codeword every 62 cycles, which at that
clock carries 0.9487 Gb/s of coded data, so 56 slices carry the lane's
53.125 Gb/s. The fast grade is a drop-in for ``ifec`` in the chip's slice
array, on the same outline and with the same pins. The lane at both grades
is compared in the following table.

=====================================  ======================  ======================
Item                                   ``ifec``                ``ifec_fast``
=====================================  ======================  ======================
Core clock ``clk``                     830 MHz, 1.2048 ns      948.66 MHz, 1.0541 ns
Slices a lane                          64                      56
Slices on a chip of four lanes         256                     224
=====================================  ======================  ======================

A chip of four lanes therefore holds 32 slice outlines fewer, about
0.92 mm2 at the die area of section 9.1. The dynamic power of a lane stays
about the same, because each slice switches 14% more often and a lane has
12.5% fewer slices.

17.2 Level and function
-----------------------

The top module ``ifec_fast`` (``rtl/ifec_fast.sv``) holds ``ifec`` with
``ACS_UNITS`` = 32 as ``u_ifec`` and has exactly the ports of ``ifec``, so
every flat instance name starts with ``u_ifec.`` and the hand-off cell has
its own name. Its function is that of release 2.1's ``ifec``, in which
CTRL.ENABLE resets to 0. The fast grade is a new base and takes that change
in its netlist, so make builds it from the patched copy of the sources, the
RTL, testbench and models with the patches of ``eco/`` applied (``make
DESIGN=ifec_fast eco-src``, section 16). The sources of ``ifec`` and
``ifec64`` stay as they are. The main figures are given in the
following table.

======================================  ==================================================
Item                                    Value
======================================  ==================================================
Top module                              ``ifec_fast``, ``ifec`` at 32 units as ``u_ifec``
Core clock ``clk``                      948.66 MHz, period 1.0541 ns
Register clock ``aclk``                 Period 2.1082 ns, ``clk`` divided by 2
Codeword period                         62 cycles
Latency, pair 30 to first output        71 cycles at most (section 5.4)
CTRL reset                              0
Outline                                 189.702 x 151.740 um, that of ``ifec``
Design description                      ``designs/ifec_fast.json``
Layout settings                         ``flow/ifec_fast/config.tcl`` over those of
                                        ``ifec``
Limits                                  ``signoff/ifec_fast.limits.toml``
======================================  ==================================================

The patched copy of the fast grade takes one more patch,
``designs/ifec_fast_bench.patch``. The testbench names its module under
test from the array size, ``ifec`` at 32 units, and would leave the wrapper
unsimulated. With the patch it takes the module from the define
``IFEC_DUT``, which the level's design description sets to ``ifec_fast``,
and without the define it is unchanged. Every run of the testbench passes
``+period_ns=1.0541``, since the testbench otherwise runs at the period of
``ifec``. Counted in cycles, the schedule of section 5 is unchanged.

17.3 Clocks and port budgets
----------------------------

``clk`` has a period of 1.0541 ns, and ``aclk`` is ``clk`` divided by 2
outside the block, 2.1082 ns, with coinciding rising edges. The uncertainty
(36 ps setup and 8 ps hold, and the crossing values of section 10), the 5%
OCV, the corners and the 10 ns period of mode ``shift`` are those of
``ifec``. The constraints are ``constraints/ifec_fast_func.sdc`` and
``constraints/ifec_fast_shift.sdc``. From the clock tree on, the layout reads
``constraints/ifec_fast_layout.sdc``, which times ``scan_en`` into every SE
pin as section 14.10 describes for ``ifec64``.

The port budgets keep their absolute values, because the demapper, the RS
decoder and the control fabric outside the block are the same at both
grades. The time left inside the block then shrinks with the period, as
given in the following table. Port registers at the edges of the block
meet these times.

===========================  ======  ==========  ==================  ==================
Ports                        Clock   Budget      Inside,             Inside,
                                     outside     1.0541 / 2.1082 ns  1.2048 / 2.4096 ns
===========================  ======  ==========  ==================  ==================
``rst_n``, ``in_*`` (west)   clk     480 ps      574.1 ps            724.8 ps
``out_*`` (east)             clk     540 ps      514.1 ps            664.8 ps
``aresetn``, ``axi_*``       aclk    1.3 ns      808.2 ps            1,109.6 ps
``scan_*``, mode ``shift``   both    4 ns        6 ns                6 ns
===========================  ======  ==========  ==================  ==================

17.4 ACS loop budget
--------------------

The recursion of section 11 must complete in one ``clk`` cycle at the fast
clock too. On the routed spared base of ``ifec`` (run R15) the worst
backward loop path has 62 ps of setup slack at SS at the 1,205 ps period,
so at 1,054 ps it would miss by about 88 ps. Its 1,057 ps from clock pin to
D pin hold the stages given in the following table.

==================================================  ============
Stage                                               Delay
==================================================  ============
Metric flip-flop, clock to output, RVT              about 144 ps
Butterfly                                           about 290 ps
Compare (full adders, majority and XNOR cells)      about 400 ps
Select                                              about 170 ps
Clock pin to D pin                                  1,057 ps
==================================================  ============

In the kit's SS tables SLVT is 30 to 38% faster than RVT and 15 to 19%
faster than LVT, at one table point, as the following table shows for two
cells of the loop.

=========  ========  ========  ========
Cell       RVT       LVT       SLVT
=========  ========  ========  ========
NAND2x1    34.5 ps   27.9 ps   23.7 ps
AO21x1     43.0 ps   32.7 ps   26.6 ps
=========  ========  ========  ========

SLVT on the state flip-flops, the compare and the select gains about
150 ps, which would close the loop with about 60 ps left for the clock trees
and routing of the new layout. This is an estimate, and the placed trial
must show it.

17.5 Threshold voltage
----------------------

The limits of section 12 apply. The loop paths of an array miss the fast
clock by nearly the same amount, so a choice by slack would take every loop
cell, and the flavours are chosen by stage of the ACS loop, as in section
14.6. The loop and its butterfly cells are found as section 14.6 describes,
and the other loop cells (candidate sums, compares and select) are compare
cells. Mask cells lie outside the loop and are driven only by the select
registers, and feed cells are the other cells in the fan-in of the state
registers. The state registers are ``metric`` and ``valid`` of each array
and their holding copies ``g_hold.held_metric`` and ``g_hold.held_valid``.

``make vt-classes`` counted the classes on the netlist of ``ifec``, the
``3_scan`` database of its spared base before any repair, with 41,140
standard cells. The counts are given in the following table.

==========  =======  ========
Class       Forward  Backward
==========  =======  ========
State       768      768
Butterfly   4,640    4,857
Compare     6,022    6,232
Mask        54       69
Feed        33       34
Total       11,517   11,960
==========  =======  ========

The state and compare cells come to 13,790, 33.5% of the block, above the
SLVT cap of 28%, so not all of them can take SLVT. The flavours are
assigned as given in the following table.

==================================  ===================================================
Cells                               Flavour
==================================  ===================================================
State registers                     SLVT
Compare and select cells            SLVT in order of setup slack up to 27.5% of the
                                    block, LVT beyond it
Butterflies                         LVT
Spare cells of the arrays           LVT
Mask, feed and other array cells    As synthesized, SLVT lowered to LVT
Cells outside the arrays            RVT, except that cells with under 20 ps of setup
                                    slack take LVT, worst first, while RVT stays at
                                    34% of the block or more
Clock cells                         Flavour kept
Hold buffers                        RVT
==================================  ===================================================

The requirements set the RVT floor at 30%, and the placed trial must show
32% or more. The layout applies the plan, restores it after every repair
and counts the cells by region, class and flavour at every stage, as in
section 14.6.

No RTL change is made in the fast grade. A path that only an RTL change
could close, for example a sixth combine stage, which the latency budget of
section 5.4 would allow, is reported with its cause and listed.

17.6 SRAM derates
-----------------

The macro's Liberty view is typical only, and ``ifec`` derates it by 10%
(section 11). The constraints of the fast grade derate its delay arcs by
the kit's own ratios for the clock to QN arc of the RVT SDFHx1, measured at
a 40 ps clock slew and 2.88 fF, with the 5% OCV of every other cell on top.
The ratios and the derates, rounded outward, are given in the following
table.

=====================  ==========  ==========  ====================  ======
Side                   Ratio rise  Ratio fall  With OCV              Derate
=====================  ==========  ==========  ====================  ======
Late, SS to TT         1.45        1.48        1.48 x 1.05 = 1.554   1.56
Early, FF to TT        0.72        0.71        0.71 x 0.95 = 0.675   0.67
=====================  ==========  ==========  ====================  ======

Across the table of that arc the SS to TT ratio runs from 1.41 to 1.58 and
the FF to TT ratio from 0.67 to 0.73. The setup and hold checks at the
macro's pins keep the typical view. Mode ``shift`` takes the same derates
(``constraints/ifec_fast_shift.sdc``), so that the read hold is judged
alike in both modes. Every figure that rests on the view is still an
estimate.

17.7 Floorplan
--------------

The outline is that of ``ifec``, 189.702 x 151.740 um with a core of
185.382 x 147.420 um. The pins stand at the same places on the same layers,
and the reserved M7 tracks and the M8 and M9 supply straps are those of
``ifec`` (section 9.4). A pin placement driven by the netlist would move
them, so the floorplan places each signal pin at its place in the hand-off
abstract of ``ifec`` (``flow/ifec_fast/pins.tcl``, generated from that
abstract by ``make fast-pins``). ``make check-abstract`` compares the
abstract of the fast grade with that of ``ifec`` shape by shape, the cell's
name aside, and fails on a pin moved by one track.

The regions, the SRAM group and its channel start from those of ``ifec``
(section 9.2), with the three changes given in the following table. Each
was made for a cause that a placed trial of run R18 showed.

==============================  =============================  ==============================================
Setting                         ``ifec``                       ``ifec_fast``
==============================  =============================  ==============================================
Region order after the arrays   combine, output, regs, input   combine, input, output, regs
Array density                   62%                            55%, columns 34.2 x 80.9 and 30.8 x 117.4 um
SRAM channel                    no band                        6 um band at 50% along each column's pin edge
==============================  =============================  ==============================================

The input strip claims the logic that it shares with the output buffer
before the output strip does. In the order of ``ifec`` the output strip
took the slot decode of the control, and the path from the slot register
crossed the die twice, at -708 ps at the first placement. The arrays fill
their columns at 55% because at 62% the backward column overflowed by 11
tracks at global route, at 57% by 2. With the pins at the places of
``ifec``, ten vertical edges of the channel beside the pins of the lower
west SRAM stood one track over, and the bands along the pin edges, which
shape only global placement, cleared them.

17.8 Spare cells
----------------

The fast grade is a new base, so it carries spare groups by the plan of
section 15 from its first layout, with the mix, pitches, flavours and rules
of sections 15.1 to 15.4. The spares of the arrays are LVT, and the Vt plan
keeps the flavour of every spare.

17.9 Power, IR drop and leakage
-------------------------------

The workload power rises with the clock, and the limit on the static drop
is 3% (section 9.4). SLVT cells leak about ten times as much as LVT cells.
At TT an SLVT NAND2x1 leaks 4,269 pW, an LVT one 426 pW and an RVT one
45.6 pW, and an SLVT SDFHx1 leaks 13,207 pW. The figures of the fast grade
before its leakage recovery (``11_final``) and after it (``13_leakage``,
the hand-off) are given in the following table, beside those of the
hand-off of ``ifec`` (``16_metal_eco``), all from sign-off in run R22.

============================  ==============================  ==============================  ==============================
Item                          ``ifec``, hand-off              Fast, routed                    Fast, hand-off
============================  ==============================  ==============================  ==============================
Workload power a slice, TT    40.61 mW                        46.26 mW                        45.63 mW
Static IR drop                1.84% (12.9 mV)                 1.30% (9.10 mV)                 1.30% (9.09 mV)
Leakage a slice, TT 25 C      0.5272 mW                       0.6433 mW                       0.5689 mW
Of which the four SRAMs       0.5156 mW                       0.5156 mW                       0.5156 mW
Leakage a lane, TT 25 C       33.74 mW,                       36.02 mW,                       31.86 mW,
                              64 slices                       56 slices                       56 slices
============================  ==============================  ==============================  ==============================

The recovery swaps cells to higher threshold flavours on the routed block
down to 20 ps of setup slack at SS and 10 ps of hold at FF in the stage's
own timing, and leaves the clock, hold and spare cells as they are. On the
layout of R21 it takes the SLVT share from 21.3% to 5.8% of the cells, and
the SLVT cells' leakage from 0.1146 mW to
0.0332 mW (sign-off's power reports, summed by flavour). A lane of 56 fast slices then leaks
31.86 mW, 1.88 mW less than a lane of 64 slices of
``ifec`` (33.74 mW).

17.10 SRAM clock offset windows
-------------------------------

The SRAM clocks of the fast grade tap the clock net one level above the
registers' leaf net nearest to each SRAM, through a buffer of their own.
Their windows come from the SRAM paths by the method of section 10, with
the fast grade's own constraints, on the hand-off database (``13_leakage``
with its extracted parasitics, run R19), and
``flow/ifec_fast/sram_windows.tcl`` holds them, written by ``make
DESIGN=ifec_fast sram-windows``. The windows of run R18 had been derived
with the constraints of ``ifec`` and were replaced.

The windows were not derived again for the layout of run R21. The offsets
and slacks of its hand-off (``13_leakage`` with its extracted parasitics,
``make DESIGN=ifec_fast sram-paths``) are given in the following table
beside the windows, in ps. Every offset lies inside its window.

==========================  ======  ======  ========  =======  ========  =======  ==============
SRAM (``u_ifec.u_store.``)  Corner  Offset  Wr setup  Wr hold  Rd setup  Rd hold  Window (R19)
==========================  ======  ======  ========  =======  ========  =======  ==============
``u_bank0_high.u_macro``    SS      -0.5    513.8     172.7    128.8     203.4    -54 to +145
``u_bank0_low.u_macro``     SS      +0.4    528.3     156.8    101.7     204.2    -56 to +132
``u_bank1_high.u_macro``    SS      -7.3    545.1     156.7    140.4     196.2    -54 to +142
``u_bank1_low.u_macro``     SS      +0.7    529.9     154.3    100.6     212.2    -75 to +133
``u_bank0_high.u_macro``    FF      +0.3    762.3     52.1     390.1     174.6    -21 to +31
``u_bank0_low.u_macro``     FF      -3.1    766.1     44.1     375.5     170.0    -28 to +39
``u_bank1_high.u_macro``    FF      -9.4    766.7     48.1     408.1     160.8    -21 to +30
``u_bank1_low.u_macro``     FF      -2.6    765.3     47.7     369.7     174.2    -36 to +36
==========================  ======  ======  ========  =======  ========  =======  ==============

The paths of R21 allow less than some sides of the windows. At SS they
allow a latest offset of +101.3 to +133.1 ps, below every late side, and
an earliest offset of -65.4 ps at ``u_bank1_low`` against its window's
-75 ps. At FF the earliest offsets of ``u_bank0_low`` and ``u_bank1_low``
are -27.0 and -30.8 ps against -28 and -36 ps. These slacks come from the
project's own report with the flow's extraction. Sign-off of run R22 reads
the worst read setup at +100.4 ps at SS and the worst read hold at +159.3 ps at
FF (``make worst-paths``).
