.. ============================================================================
.. design_review.rst: IFEC design review findings and their cover
.. ============================================================================

==================================
IFEC decoder slice: design review
==================================

1 Result
========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. A second review of the revised plan
added four cases (R2-1 to R2-4). Every finding was fixed in the plan, and the
specification and the interface specification now carry the fixes. Two
findings on release 1.0 (R3-1 and R3-2) were fixed in release 1.1 by an ECO
on the handed-off database and a stricter clock check. The plan of the
64-unit derivative ``ifec64`` was reviewed in the same way before its design
work, and its five findings (D64-1 to D64-5) are covered by the runs of its
first trial. Five findings on that trial (P-13 to P-17) are covered by the
last RTL change and the first full pass of the derivative (run R12). Three
findings on R12 (P-18 to P-20) are covered by run R13, the last attempt at
P-14, which is still open.

Release 2.1 makes CTRL.ENABLE of ``ifec`` reset to 0 by a metal-only ECO on
a new layout of ``ifec`` that carries spare cells. Five findings on that
change (E-1 to E-5) are covered by the spare stage, the ECO stage and their
checks, and P-21 by the DRC draws of the ECO's run. P-12, hold at FF below
10 ps in the sign-off of ``ifec``, is aimed at again on the new layout. Runs
R15 and R16 give their figures.

The plan of the fast grade ``ifec_fast`` was reviewed in the same way before
its design work, and its five findings (S-1 to S-5) are covered as the table
says. Run R18 gives the figures of the fast grade's placed trial and first
full pass, and run R19 those of its leakage recovery, which close S-3 and
S-5. Three findings on R18 (P-22 to P-24) are covered by the checks and
runs that the table names. Two faults found in the released design (P-25
and P-26) are covered by a new bench case and by runs R21 and R22, in
which every level was laid out again.

The findings are summarized in the following table. The last column names the
testbench run, assertion, check or run record that covers each one.

=====  =========================================  ========  =====================================  ======================================
ID     Failing case                               Severity  Fix                                    Covered by
=====  =========================================  ========  =====================================  ======================================
DR-1   Combine admits invalid end states and      high      Backward valid flags into the combine  ``directed`` run (bit 61 gives +4,
       flips the decision on bit 61                                                                decode vectors), ``noise`` runs,
                                                                                                   ``a_valid_winner`` assertion
DR-2   Counter read accepted while the core is    high      Core reset held over an ``aclk`` edge  ``core_reset`` run with an access at
       in reset                                             keeps every ready low                  every ``aclk`` edge, one-cycle pulse
DR-3   ACS loop 260 to 410 ps longer than         high      Compare ahead of select, LVT and SLVT  ACS loop report of every placed run
       planned                                              loop registers, local butterflies      (runs/)
DR-4   Butterflies overflow a 25 um strip         high      Arrays beside the SRAM group, 34 and   Global-route overflow (R05), floorplan
                                                            31 um columns that route               check
DR-5   Backward pass busy 62 of 62 cycles         medium    Backward pass ends at section 3        ``workload`` run, ``a_backward_idle``
                                                                                                   assertion
DR-6   Gated register misses its reset            medium    Reset in every gate enable             Four-state reset simulation,
                                                                                                   ``register_reset`` run
DR-7   Ports lag a registered reset by two        medium    Pin clears valids and readies          ``core_reset`` and ``register_reset``
       cycles                                                                                      runs
DR-8   Early start hands a live bank to a new     medium    Next bank only after 31 pairs          ``contract`` runs, ``a_bank_kept`` and
       codeword                                                                                    ``a_one_access`` assertions
DR-9   Latency undercounted, combine too short    medium    Backward start at branch metric 30,    ``workload`` run (65 cycles), latency
                                                            five-stage combine                     check on every codeword
DR-10  Cell area 25 to 75% low                    medium    Outline set at RTL freeze              Floorplan check, outline derivation
                                                                                                   (R04)
R2-1   LEF closes or ignores the reserved M7      high      Obstruct only the tracks in use        ``make check-lef`` on the hand-off LEF
       tracks
R2-2   Pin skew eats the crossing hold            high      20 ps pin skew limit, added to         Sign-off slack of the crossing paths
       uncertainty                                          crossing uncertainty
R2-3   Request taken at the edge where the core   medium    Request completes with the old         ``core_reset`` run with an access at
       reset is first seen                                  counters, readies then low             every ``aclk`` edge
R2-4   One-cycle reset leaves a stale valid       medium    Valids clear while pin or copy is      One-cycle pulses in the ``core_reset``
                                                            active                                 and ``register_reset`` runs
R3-1   Scan enable transitions untimed; a SE pin  high      Shift constraints time ``scan_en``;    Sign-off of ``ifec_scan_enable``
       on the port net misses hold                          delay cell where its tree starts       (shift goals), SE report of the stage
R3-2   SRAM clock offset from the registers       medium    Offset window for each SRAM pin,       ``make check-clock-skew``, fault
       unbounded                                            derived from the SRAM path slacks      ``sram_clock_on_early_branch``
D64-1  Last forward metrics read before they      high      Boundary 30 from the write register,   ``ifec64`` ``workload`` run (31 and 37
       are written at a pair a cycle                        reads of words 28 and 29 after their   cycles), ``a_read_after_write``,
                                                            writes; no later start needed          ``a_end_bypassed``, ``a_one_access``
D64-2  Grid placement does not halve the          high      Claim dropped; arrays as columns of    Global route of R10, no overflow in
       butterfly load across an array                       60.5 um with corner strips             either array, congestion map
D64-3  SLVT by slack takes every loop cell        high      SLVT by stage: state registers and     Vt counts by region and class in R10
                                                            compare cells up to 12%                (10.4% SLVT at placement)
D64-4  RVT floor needs the combine RVT            medium    Combine, buffers, channel, control,    Vt counts by region in R10 (39.9% RVT)
                                                            registers and hold buffers RVT
D64-5  Power reason wrong                         low       Reason corrected: cell count, not      ``make power-estimate`` in R10 (61.3
                                                            activity                               mW, drop 1.86% and 1.38%)
P-12   Hold at FF of ``ifec`` under 10 ps in      medium    The spared base, a new layout, aims    Sign-off of the spared base, its
       sign-off (7.9 ps func, 7.6 ps scan                   at 10 ps or more at FF in both modes,  figures beside R09's in
       enable)                                              scan enable pins included              ``runs/R15_spared_base.rst``
P-13   Worst path on one register's fan-out       high      Select registers copied by quarter     Bench, coverage, mutants, equivalence
       into 448 read registers                              of the word; combine stage 3 from      proof; 32-unit netlist identical;
                                                            six side-by-side comparisons           ``make check-largest4``; R12 paths
P-14   Overflow outside the arrays at global      medium    Open: five placement variants and      ``make check-overflow`` (fails: 36
       route                                                trial H missed; listed as the          tracks at placement, 23 after the
                                                            project's row ``ifec64_overflow``      hold buffers); R12, R13
P-15   A fifth of the core holds no cell          low       Corners stay empty; the measured       Variants A and G of R12 (longer
                                                            reason in section 14.4 of the          paths, more overflow)
                                                            specification
P-16   Vt mix moves after the clock trees         medium    Plan restored after every repair;      Vt counts by region and class of
                                                            clock and hold buffers off SLVT        every stage; ``check-vt-mix`` on
                                                                                                   the routed netlist (R12)
P-17   Scan-enable hold reached late by ECO       medium    Layout times ``scan_en`` from the      Scan enable group of the worst-path
                                                            clock tree on; ECO holds 10 ps         tables; sign-off shift mode (R12)
P-18   Overflow row keyed as a sign-off row       low       Key ``ifec64_overflow``, without a     ``signoff/pending``; ``make signoff``
                                                            colon                                  runs the check as a listed item
P-19   Hold buffers crowd the SRAM channel        medium    Counted by place and endpoint group;   ``make hold-buffers`` (R12: 1,659 of
                                                            SRAM margin judged by the windows,     3,614 on SRAM inputs); trial H and
                                                            kept for setup (section 14.10)         build S of R13
P-20   Register file beside the north-edge        medium    Tried at the north-west (trial H);     Global route of trial H (column at
       overflow column                                      not adopted, setup 11 ps worse         x 149 um gone, 30 tracks); R13
P-21   Release DRC draw may miss every window     medium    Windows with changed wires listed,     ``runs/R16_metal_eco.rst`` (windows
       that the ECO rerouted                                more draws (``--only drc --seed N``)   judged, seeds of the further draws)
                                                            until each is judged
E-1    Leakage stage stops on a dont_touch spare  high      Combinational spares dont_touch,       ``13_leakage`` log and spare class of
       and takes every other LVT spare to RVT               every stage over all instances skips   the Vt report, ``make check-spares``
                                                            spares by prefix, ECO clears           on ``6_spares.def`` and the hand-off
                                                            dont_touch where it uses a spare,      DEF, ECO log of spares used
                                                            spare flops free of it
E-2    Spare stage reruns both levels through     medium    Spares in ``ifec`` from 2.1 only,      ``ifec64``'s ``11_final.def`` and
       shared scripts, and spare flops stop the             stage switched per level, ``ifec64``   ``13_leakage.def`` equal to release
       stitcher                                             rebuilt byte-identical, spares placed  2.0's in the release run, 16 chains
                                                            after stitching                        and scan shift test of the spared base
E-3    Spare mix holds a multiplexer that the     medium    AO and OA gates in the mix, ECO as a   Equivalence check of
       kit lacks and no AO or OA gate                       gate-level edit in spare functions,    ``signoff/ifec_metal_eco.toml``, the
                                                            proved equal to the patched RTL        ECO stage's list of edits
E-4    Pairs after ``aresetn`` said to be         low       Starts dropped from the return of      Patched bench, ``aresetn`` alone in
       dropped, though an open codeword takes               ENABLE to 0 until ENABLE = 1 is        mid-codeword, bit for bit against the
       them                                                 written, open codewords complete       reference model
E-5    Specification and interface still give     low       Reset value given per level and        Register tables against the patched
       CTRL a reset value of 1                              release in both                        bench's reset-value check
S-1    Loop cells counted at half their number,   high      Vt plan by stage, classes counted on   ``make vt-classes`` on ``ifec``'s
       so SLVT on the whole loop breaks the 28%             ``ifec``'s netlist, compare cells      netlist, counts by region, class and
       cap                                                  SLVT by slack within the target share  flavour at every stage of R18, placed
                                                                                                   loop paths of R18
S-2    Combine and other non-loop paths miss in   medium    LVT by slack outside the arrays        ``make placed-paths`` table by group,
       RVT at the fast clock, RVT floor not                 (under 20 ps, RVT kept at 34% or       Vt counts of R18
       budgeted                                             more), no RTL change
S-3    SRAM read path against a typical-only      medium    Kit-ratio derates of the macro (1.56   ``constraints/ifec_fast_func.sdc``,
       view                                                 late, 0.67 early)                      sign-off of R18 and of the recovery
                                                                                                   (R19: read setup +150.3 ps at SS
                                                                                                   before and after)
S-4    Testbench names ``ifec`` as module under   medium    ``designs/ifec_fast_bench.patch``,     Twelve bench runs of the fast grade's
       test, so the wrapper is never simulated              ``IFEC_DUT`` = ``ifec_fast``,          sign-off (R18), ``make
                                                            ``+period_ns=1.0541`` on every run     check-bench-top`` (wrapper's name in
                                                                                                   the simulator's log)
S-5    Leakage saving of the fast lane does not   medium    Claim removed, lane leakage at both    Leakage at TT 25 C of R18 and R19:
       hold                                                 grades from measured figures           31.84 mW for 56 fast slices against
                                                                                                   33.81 mW for 64 of ``ifec``
P-22   Three survivors of the fast grade's        medium    Each compared with the unmutated       ``make DESIGN=ifec_fast
       mutant draw never compared with the                  design port by port at every clock     check-mutant-survivors`` (168 runs
       unmutated design                                     edge; no port differs, argument from   each, fails on caught mutant 0);
                                                            the RTL in each mutant's patch         R19 in the README's open items
P-23   Slews in the stage against sign-off        medium    Cause found: under func the stage      ``make slew-compare`` on the fast
       differ on a scan enable branch                       gives the held scan enable tree no     grade's hand-off, both modes (R19);
                                                            slew; ECO round 2's pins named;        ``make eco-limit-pins``; sign-off
                                                            ``ifec``'s tree timed from the clock   of ``ifec`` (R22)
                                                            tree on
P-24   Comments of the fast grade's settings      low       Each comment states the value that is  ``flow/ifec_fast/config.tcl``; the
       disagree with the values set                         set and why; trials stay in R18        stages rebuilt byte-identical (R19)
P-25   Counters count the pair that the first     high      Each counter behind its own clock      Counter test patched into the
       edge of a core reset keeps from the                  gate, enabled by ``rst_n``, its clear  ``core_reset`` run from ``eco/``: a
       outputs                                              or the reset copy; every level laid    one-cycle pulse at the load of pairs
                                                            out again                              27 and 14 at both parities (fails
                                                                                                   before the change), run by ``make
                                                                                                   check-core-reset`` at 32 and 64
                                                                                                   units; R21, R22
P-26   Scan enable repair places no cell at a     medium    Repair wherever hold is below the      ``15_scan_enable`` log of R21; sign-off
       small positive hold below its margin                 stage's margin at either corner        of ``ifec_scan_enable`` (R22)
=====  =========================================  ========  =====================================  ======================================

2 Findings
==========

2.1 DR-1 Backward valid flags ignored by the combine
----------------------------------------------------

Near the end of the trellis only 1, 4 and 16 backward states are valid at
boundaries 31, 30 and 29, and sections 28 to 30 carry codeword bits 56 to 61.
Take the all-zero codeword with every LLR at +3 except -2 on bit 61. The model
gives +4 for bit 61. A combine without flags admits the invalid end state
h(61), gives -2 and flips the decision.

The backward flags now travel with the candidate sums into the combine, and
an invalid transition is forced to -128 before the max trees. The rebase
bound of ±42 is stated for valid states only. The directed codeword above
must decode to +4 on bit 61, random codewords are compared on bits 56 to 61,
and an assertion checks that every max-tree winner is a valid transition.

2.2 DR-2 Counter access during a core reset
-------------------------------------------

With ``rst_n`` low for 20 cycles and ``aresetn`` high, a read of CORRECTED
inside that window was accepted from logic held in reset. Stalling only the
counter addresses would make ready depend on the address, which needs
1.3 + 1.3 ns plus uncertainty within a 2.41 ns period. A one-cycle ``rst_n``
pulse between two ``aclk`` edges was not seen by the ``aclk`` domain at all.

The core reset is now carried into the ``aclk`` domain and stretched over an
``aclk`` edge, where it holds every ready output low. The ``rst_n``-alone run
issues a counter read and a counter write in every cycle of the reset and in
the first cycle after it, and a second run applies a one-cycle pulse.

2.3 DR-3 ACS loop budget
------------------------

From the SS tables the RVT scan flip-flop takes about 114 ps clock to output
(55 ps in the first plan), the 7-bit add 234 ps (130 ps) and the modulo
compare with valid flags 260 ps (180 ps). The loop came to about 1,065 ps,
1,024 to 1,116 ps derated, against about 1,157 ps available, and went
negative with the 50 um butterfly hops of a strip floorplan.

The compare now tests the metric difference against a branch metric
difference computed ahead, which takes the add out of the series path. The
loop registers are LVT or SLVT, and each butterfly is a local five-stage
network. Every placed run reports the loop paths at SS with 5% derating, scan
flip-flops and uncertainty.

2.4 DR-4 Butterfly routing in a strip
-------------------------------------

The first floorplan gave the backward array a strip 25 to 29 um wide. About
960 butterfly wires cross a horizontal cut of it against 1,080 to 1,250
vertical global-route tracks, 77 to 89% of them before the units' own nets
(178% for butterflies 64 positions wide).

The combine moved above the SRAM group and the backward array took the east
side. The planned 50 um regions did not fit the frozen outline, which leaves
columns of 34.2 and 30.8 um beside the SRAM group, so the fix stands on the
measured route instead. Global route of the placed block in R05 shows no
overflow on M2 to M7, in the array regions or elsewhere, once the SRAM
channel was widened from 20 to 26 um (R04 had left 12 tracks in the channel).

2.5 DR-5 Backward sections that feed nothing
--------------------------------------------

Backward sections 2 to 0 produce only parity LLRs, which never leave the
block, yet kept the backward array busy in all 62 cycles of a codeword. One
turnaround cycle a codeword would have pushed the spacing to 63 and, after
six back-to-back codewords, the latency past 71. The extra sections also
forced a third input slot.

The backward pass now ends at section 3 after 56 cycles, forward metrics 1
and 2 are not stored and the input buffer has two slots. The workload run at
the closest spacing over at least 10 codewords must show a spacing of 62 and
a latency of at most 71, and an assertion checks that the backward array is
idle for at least 6 cycles a codeword.

2.6 DR-6 Clock gates and synchronous reset
------------------------------------------

CLIP is written to 5, then ``aresetn`` is held low for 4 cycles with no
traffic. The register file's gate enable was the write strobe alone, so CLIP
saw no clock edge and kept 5. From power-up, CTRL stayed X in a four-state
simulation.

Every gate enable in a domain now includes that domain's reset. The
four-state reset simulation starts from all X, and the ``aresetn``-alone run
sets CLIP away from its reset value first.

2.7 DR-7 Port lag behind a registered reset
-------------------------------------------

With the reset registered once before use, ``out_valid`` stayed high for two
cycles after ``rst_n`` was sampled low, BVALID and RVALID stayed high into the
reset, and the first transfer after the reset could only be taken in the
second cycle.

The reset pin now clears the flip-flops behind each valid and ready output
and qualifies the input capture, and the rest of the domain takes a
registered copy. The entry and exit edges are given in section 4 of the
interface specification. Each reset-alone run asserts them, and offers a
start pair and an AXI4-Lite access in the first cycle after the reset.

2.8 DR-8 Bank handed over by an early start
-------------------------------------------

Codeword n-1 is complete in bank 0. Codeword n starts at cycle 62 in bank 1
and is cut short by an early start at cycle 82. If the bank advanced with
every start, codeword n+1 would take bank 0 and overwrite forward words 3 to
9 of codeword n-1 before they are read.

A codeword now gets the next slot and bank only after the previous one
received all 31 pairs, and a codeword cut short hands its own slot and bank
to the new start. The early-start run places the cut during the backward
pass of a complete codeword and compares that codeword with the model, and
the bank, slot and SRAM assertions run throughout.

2.9 DR-9 Latency budget
-----------------------

Forward metric 30 comes back from the SRAM one cycle later than the first
budget counted. The combine (rebase, add, seven max levels and difference,
about 4.1 ns at SS in RVT) needs five stages, not three. The first output
then landed 3 to 4 cycles later than budgeted.

The backward recursion now starts as soon as branch metric 30 is ready, the
combine reads the forward metrics in time for its add stage, and the combine
is budgeted at five stages. The budget of section 5.4 of the specification
gives a latency of 65 cycles. The workload run reports the largest latency,
and an assertion checks every codeword.

2.10 DR-10 Cell area
--------------------

Scan flip-flops alone take about 2,160 um2, and the counted parts come to
6,400 to 8,400 um2 before buffers, against 6,000 um2 in the first plan. At
46% the core must be 31,000 to 36,000 um2 rather than 26,000 um2.

The outline is now set at RTL freeze from the scan-inserted netlist, and the
floorplan is derived from that outline. The floorplan check measures the
placed utilization, and the freeze run records how the outline was derived.

2.11 R2-1 Reserved M7 tracks in the LEF
---------------------------------------

An abstract that obstructs all of M7 over the block closes the reserved
tracks, and the lane buses can no longer cross the slice array. An abstract
without M7 obstructions lets the chip router place lane buses over the
block's own M7 wires and via stacks. The LEF must obstruct exactly the M7
tracks that the block uses and leave every third track open. A check of the
LEF at hand-off compares its M7 obstructions with the reserved tracks.

2.12 R2-2 Clock pin skew at chip level
--------------------------------------

If ``aclk`` reaches its pin 20 ps after ``clk``, a path from ``clk`` to
``aclk`` captured at the coincident edge needs 20 ps more hold than the block
was closed for. That exceeds the 8 ps hold uncertainty, and the path can fail
in silicon after a clean sign-off. The specification now limits the pin skew
to 20 ps, chip integration must meet that limit, and the constraints add it
to the setup and hold uncertainty of every crossing in both directions.
Sign-off timing of the crossing paths covers it.

2.13 R2-3 Request at the first edge of a core reset
---------------------------------------------------

A read of CORRECTED can be taken at the ``aclk`` edge at which the core reset
is first seen, and the plan left its outcome open. Section 4.1 of the
interface specification now fixes it. A request taken at that edge
completes and reads the counters from before the reset, and the readies then
stay low until the counters are released. The ``rst_n``-alone run offers a
request at every ``aclk`` edge around the reset entry.

2.14 R2-4 Stale valid after a one-cycle reset
---------------------------------------------

When ``rst_n`` is low for one edge only, the pin clears ``out_valid`` at that
edge. At the next edge the pin is high again while the output buffer has not
yet been cleared by the registered copy, and ``out_valid`` would rise again
for a dropped codeword. Valid outputs are now held clear while either the
pin or its copy is active (section 7 of the specification). A run applies a
one-cycle pulse while ``out_valid`` is high and asserts that no pair of the
dropped codeword is sent.

2.15 R3-1 Scan enable timed in shift
------------------------------------

Release 1.0 held ``scan_en`` at 1 by case analysis in mode ``shift``, so its
transitions were never timed and the shift models had no arc for it. Chip
DFT integration times the scan enable as an ordinary input, since it
changes between the last shift and the capture pulse while the clocks run.
Timed with the mode's budget, one SE pin of 13_leakage, which hangs on the
port net ahead of the enable's buffer tree, missed hold by 33.4 ps at SS and
22.0 ps at FF. The shift constraints of release 1.1 (``shift_se.sdc``) time
the enable, and stage ``15_scan_enable`` puts one delay cell between the
port and the loads of its net. The ``ifec_scan_enable`` sign-off holds the
shift slacks at both corners to zero or more.

2.16 R3-2 SRAM clock offset
---------------------------

The clock skew check held the SRAM clock pins to 60 ps among themselves and
the registers to 60 ps among themselves, but not the SRAMs to the registers.
An SRAM clock moved one buffer up its tree passed it. Section 10 of the
specification now gives each SRAM clock pin a window around the registers'
mean arrival, derived from the SRAM read and write slacks, and the check
fails a pin outside it. A planted fault that moves one SRAM's clock pin so
must fail the check.

2.17 D64-1 Forward metrics at a pair a cycle
--------------------------------------------

With a pair every cycle and pair 30 at edge t, boundary 30 is in the write
register at about t+2 and words 28 and 29 are written at about t+1 to t+3,
while backward sections 30 and 29 want their forward metrics at the
combine's add stage at about t+3 to t+5. Through the SRAM, boundary 30 would
arrive too late, and an early read of word 28 or 29 would return the
previous codeword's metrics or read and write one bank in one cycle.

The 64-unit workload shows word 29 written at t+2 and read at t+3, and
boundary 30 taken from the write register at t+3, so no later backward
start was needed and the latency stays 37 cycles. Assertions in every run
at both sizes fail a read of a word that the owning codeword has not
written, a combine that takes section 30 while the write register no
longer holds boundary 30, and an SRAM read and written in one cycle. Each
was seen to fail on a planted fault.

2.18 D64-2 Butterfly load across an array
-----------------------------------------

Each butterfly is a six-dimensional cube, so any balanced cut of 64 units is
crossed by 512 wires a butterfly, whether the units stand in a line or a
grid, and a grid only lengthens the loop wires. The claim that a grid halves
the load was dropped. The arrays are columns with the units along the long
side, 60.5 um wide, which the corner strips of section 14.4 of the
specification make room for. The first trial's backward array overflowed
where its candidate sums enter the combine, and the floorplan was revised
for it. Global route of R10 shows no overflow in either array.

2.19 D64-3 SLVT cap on symmetric loops
--------------------------------------

Every unit and mask of an array has the same gates and wire lengths, so a
choice by slack would take about 27,900 cells to SLVT, 32% of the block,
against the cap of 28%. SLVT is chosen by stage: the state registers, and
the compare and select cells up to 12% of the block in order of slack, with
the butterflies in LVT. The placed trial of R10 has 10.4% SLVT, and both
loops close with over 80 ps at global route.

2.20 D64-4 RVT floor
--------------------

With the arrays and the combine at 85 to 92% of cells, the RVT floor of 30%
holds only if the combine and the hold buffers stay RVT. The combine, input
and output buffers, SRAM channel, control, register file and hold buffers
are RVT, and every placed stage counts cells by region and flavour. The
placed trial of R10 has 39.9% RVT.

2.21 D64-5 Power estimate basis
-------------------------------

Every ACS unit is busy every cycle at both sizes, so the derivative's power
rises with its cell count, not with activity. The plan's reason was
corrected. R10 gives the power of the 64-unit workload on the placed trial
and the static drop that it gives.

2.22 P-12 Hold at FF of ifec
----------------------------

The sign-off of release 1.1 (R09) read 7.9 ps of hold at FF in mode
``func``, into ``u_regs.write_data[0]``, and 7.6 ps in mode ``shift`` at the
SE pin of ``u_forward.g_hold.held_metric[192]``. The second is less than the
10 ps that stage ``15_scan_enable`` aimed for, although the stage's own
extraction read 14.2 ps at that pin. Release 2.0 handed off the same layout,
so the item stayed open.

The spared base is a new layout of ``ifec`` and aims at 10 ps or more of
hold at FF in sign-off in both modes, the scan enable pins included. Its run
record, ``runs/R15_spared_base.rst``, gives the sign-off hold at FF of each
mode and of the scan enable pins beside R09's figures: 13.2 ps in ``func``
and ``shift`` and 20.8 ps on the scan enable at FF on the hand-off, so the
item is closed.

2.23 P-13 Worst path on one register's fan-out
----------------------------------------------

At global route of R10's trial the worst path of the block ran from the
combine's ``tag_slot[0]`` into the bank select of the 448 read registers in
the SRAM channel (``u_store.g_full_read.rebased[*]``), at -0.4 ps with ideal
clocks: one flop drove 455 mux bits along the channel, and the clock tree's
skew and OCV would take more than that.

In the 64-unit branch of ``ifec_metric_store`` each quarter of the word now
has its own copies of the bank and bypass select registers, loaded from
``section_slot`` and ``section_first`` on the same edge, and its own mux for
state 0, so each copy drives 119 bits. On the next global route that path had
+31.8 ps, and the combine's stage 3 was the worst at -60.9 ps; its first two
max levels now take the largest of four from six comparisons side by side
(``largest4``). Both changes are in commit 969cbc8, the frozen RTL. Their
cover: the twelve bench runs of both levels, coverage and mutants of
``ifec64``, the proof that its synthesized netlist equals the RTL, the
32-unit netlist byte-identical to release 1.1's and proved equal to it
register by register (``make equiv-netlist``), and ``make check-largest4``,
which compares ``largest4`` with two levels of ``larger`` for all 2^32
inputs and fails on a variant with one comparison swapped. In R12, with
propagated clocks and extracted parasitics at SS, the read registers' worst
setup path has +88.0 ps and the combine's stage 3 +32.0 ps, the worst of the
block in the flow's own timing.

2.24 P-14 Overflow outside the arrays
-------------------------------------

R10's global route left 10 tracks of overflow, 7 over the east end of the
register file and 3 in the SRAM channel. On the frozen outline of R12 global
route leaves 36 tracks at placement (27 in the backward array, on a ridge at
x 192 to 204 um and y 95 to 125 um, 4 in the combine, 3 in the register file
and 2 outside the regions). After the clock trees it leaves 12, and 23 once
the hold buffers are routed in: 10 of them on a column of edges at x 149 um
and y 165 to 177 um, where the candidate sums from the backward array's top
rows run west into the combine's top row past the register file's read-data
logic, and most of the rest in the SRAM channel at x 117 um, y 71 to 79 um.
Every such edge is one or two tracks over the capacity that the router keeps
after its reserve for pin access and has free tracks, and detailed routing
ends with no violation. Five changes were placed and globally routed, and
none reached zero:

- A, arrays filled to 46% with shorter strips: backward branch-metric paths
  at -231 ps at placement; not routed further.
- F, a 16 um band at the backward array's edge with the combine: 17 tracks
  at placement and 40 after the trees.
- G, arrays at 47% with an output strip 45 um tall: 73 and 53 tracks, with
  -183 ps of setup at placement.
- D, the placer's routability target at 0.9 of capacity in place of 1.0:
  13 tracks at placement (3 in the backward array), but 59 after the trees
  and 57 after the hold buffers, 25 of them at the register file; at 0.8, 25
  at placement.
- E, the register file and the north pins 12 um further west: 14 tracks at
  placement, 11 after the trees and 26 after the hold buffers, 13 of them in
  the SRAM channel, with setup at SS 13.5 ps worse; with the register file
  20 um narrower instead, 31 at placement and -7.2 ps of setup.

The overflow moves between the backward array, the north edge and the SRAM
channel as each is relieved, which points at the floorplan's topology (the
candidate-sum bus of 2,048 wires entering the combine from the east, beside
the register file) rather than at one setting. The layout of R21, made again
after the counter change of P-25, leaves 7 tracks at placement (3 in the
backward array), 2 after the clock trees and 17 after the hold cells. The
item stays open: ``make check-overflow`` fails on the backward array at
placement, and ``signoff/pending`` and the README list it.

2.25 P-15 Empty corners
-----------------------

The north-west corner beside the input strip and the south-east corner below
the backward array hold no cell. Variants A and G of P-14 used that space
for the arrays at a lower fill and a taller output strip. Both lengthened
the paths, to a worst setup at placement of -231 ps (A, on the backward
branch metrics) and -183 ps (G), against +10.7 ps on the frozen floorplan,
and G more than doubled the overflow. Section 14.4 of the specification gives this as the
measured reason that the corners stay empty.

2.26 P-16 Vt mix after the clock trees
--------------------------------------

Clock buffers, hold buffers and repair change the count of each flavour
after placement. Every repair stage now restores the plan of section 14.6
of the specification on new and changed cells, keeps clock and hold
buffers off SLVT, counts cells by region, flavour and class into
``reports/STAGE.vt.rpt`` and stops if the plan breaks. The routed netlist
of R12 has 9.9% SLVT and 42.1% RVT cells (``make check-vt-mix``), its clock
buffers are LVT and its 3,614 hold buffers RVT.

2.27 P-17 Scan-enable hold designed in
--------------------------------------

``ifec`` reached +7.6 ps of scan-enable hold at FF only by a late ECO. From
the clock tree on, the layout stages of ``ifec64`` read
``constraints/ifec64_layout.sdc``, which times ``scan_en`` into every SE pin
with the minimum budget of the shift mode, so that hold repair at FF covers
the scan enable tree, and the ECO repairs hold to 12 ps wherever the
extracted block has less than 10 ps. The stage tables and the worst-path
table of the sign-off run report the scan enable pins as a group: in R12
the flow reads +40.8 ps at FF after the ECO, and sign-off's shift mode
reads +50.8 ps at FF and +107.7 ps at SS at the worst pin.

2.28 P-18 Key of the overflow row
---------------------------------

R12 listed the overflow as ``flow:ifec64_overflow``, which has the form
NAME:CHECK of a sign-off row, although no sign-off check fails on it. The
row is now ``ifec64_overflow``, the form of an item of the project's own
checks, and ``signoff/pending`` says which form is which. ``make signoff``
runs ``make DESIGN=ifec64 check-overflow`` as a listed item: the run fails
if the check fails without that row, and reports when the row can be
closed.

2.29 P-19 Hold buffers and the SRAM channel
-------------------------------------------

``make hold-buffers`` counts the hold cells of a routed block by place
(region, SRAM channel or none) and by the pins they serve. On R12's routed
block 1,659 of the 3,614 hold cells served the 552 SRAM input pins, 1,653
of them in the SRAM channel, and 1,589 served scan-in pins, 1,013 of those
in the backward array; scan-enable pins took 4 and functional D pins 165.
The SRAM group is the one that crowds the channel. Its cause is the SRAM's
flat 50 ps hold requirement, the SRAM clocks' 18.5 to 24.4 ps lag behind
the registers at FF and the 20 ps of extra hold uncertainty that
``constraints/ifec64_layout.sdc`` keeps at the SRAM clock pins. By the
windows of R12's routed block the extra margin could go, since their early
sides lie 22.8 to 38.6 ps before the offsets at FF. Without it, trial H put
1,043 hold cells on SRAM inputs and left 2 tracks of overflow in the
channel, against 10. But both builds without it (trial H, and build S, R12's
floorplan with the margin dropped alone) left setup at SS after routing at
20.7 and 17.3 ps against 32.0 ps, because the setup repair after the clock
tree took another course from its first pass. The margin stays, with the
reason in section 14.10 of the specification. The scan-in cells stand
inside the regions whose chains they serve and were not changed.

2.30 P-20 North-edge seam
-------------------------

Ten of R12's overflow edges after hold repair formed a column at x 149 um,
where the candidate sums enter the combine's top row past the register
file's read-data logic, with the empty north-west corner beside it. Trial H
of R13 put the register file and its 100 AXI4-Lite pins on the north edge
above that corner (x 8.6 to 64.6 um) and gave the combine the rows up to
the north edge. The column went (one edge left at x 152 um), and the
overflow at placement fell from 36 to 21 tracks. But the clk tree's
ungated registers then spread over 85 ps at SS against 52, hold repair put
771 cells on D pins against 165, the overflow rose to 49 tracks after the
clock trees and 30 after the hold buffers, 25 of them in the backward
array, and setup at SS after routing fell from 32.0 to 20.7 ps. The trial
was not adopted, the register file stays at the north centre, and P-14
stays open with R12's figures as the released layout's.

2.31 P-21 DRC of the ECO's wires
--------------------------------

The drc check of sign-off judges a drawn fifth of the die's windows (61 of
304 on ``ifec``). The ECO reroutes a few nets in a small part of the die, so
the release draw may miss every window that holds the ECO's changed wires,
and those wires would pass unjudged.

The ECO's run record says which of the windows that hold changed wires the
release run judged. Further draws (``--only drc --seed N``, each with its
own ``--out``) are run until every such window has been judged, and the
record lists their seeds. ``make eco-drc-windows`` maps the changed wires
onto the grid of windows and reads which windows each draw judged. The
ECO's wires lie in one window, 12,15, which the default draw and the draw
of seed 2 missed and the draw of seed 3 judged and passed
(``runs/R16_metal_eco.rst``). ``make signoff`` runs that draw after the
ECO's sign-off.

2.32 E-1 Spare cells in the leakage stage
-----------------------------------------

A swap of a cell with dont_touch stops the leakage stage, so dont_touch
spares would stop it. Without dont_touch, a spare, which has no timed pin,
reads unbounded slack, and the stage would take every LVT spare of the
arrays to RVT, a flavour that no metal-only ECO can undo.

The combinational spares and the tie nets keep dont_touch, so that repair
neither sizes nor removes them, and the stages that walk all instances and
change cells (leakage recovery, Vt plan) skip spares by the prefix
``spare_``. Hold repair cannot take a spare: the combinational ones are
dont_touch and the flip-flops are on no timed path. The ECO clears dont_touch only on the spares that it uses. The
spare flip-flops go without dont_touch, since the clock tree builder stops
on one, and their tied inputs keep them off every timed path. The log of
``13_leakage`` counts the spare cells kept, and the Vt report lists spares
as their own class. ``make check-spares`` must give the same counts by
master and flavour on ``6_spares.def`` and on the hand-off DEF, and the ECO
stage logs every spare that it uses.

2.33 E-2 Spare stage and the shared scripts
-------------------------------------------

The spare stage changes layout scripts that both levels share, so every
stage of both levels runs again, and the released layout of ``ifec64``
could change with them. A spare flip-flop placed before the chains are
stitched stops the stitcher.

Spares are part of the layout of ``ifec`` from release 2.1 only, and the
level's make settings switch the stage on (``PLACED_STAGE``). ``ifec64``
must rebuild byte-identical to release 2.0. The spares are placed once the
chains are stitched and the cells are legal. In the release run the
``11_final.def`` and ``13_leakage.def`` of ``ifec64`` must be byte-identical
to release 2.0's, and the spared base must have 16 chains and pass the scan
shift test.

2.34 E-3 Spare mix against the kit
----------------------------------

The spare mix held a multiplexer, which the kit lacks, and none of the AO
and OA gates from which synthesis builds the register file's next-state
logic. The D pin of ``u_regs.ctrl_enable``, for one, is driven by an AO221
whose cone holds an AO21.

AO21, OA21, AOI22 and OAI22 now stand in the mix (section 15.1 of the
specification). The ECO is written as a gate-level edit in spare functions
and proved equal to the synthesized patched RTL. The equivalence check of
``signoff/ifec_metal_eco.toml`` and the ECO stage's list of edits cover it.

2.35 E-4 Pairs after a register reset
-------------------------------------

The change was first described as dropping every pair after ``aresetn``.
But ``aresetn`` does not reset the ``clk`` domain, and a codeword opened
before the reset takes its remaining pairs whatever CTRL holds, so it is
decoded.

Section 7 of the specification and section 4.2 of the interface
specification now give the rule. A start taken once CTRL.ENABLE has returned
to 0 is dropped until ENABLE = 1 is written, and a codeword opened earlier
takes its remaining pairs. The patched testbench runs ``aresetn`` alone in
mid-codeword and compares every output bit for bit with the reference model.

2.36 E-5 CTRL reset value in the documents
------------------------------------------

The register map of the specification gave CTRL a reset value of 1 for every
level, and the interface specification's reset table referred to it. Both
now give the value by level and release, 0 for the hand-off of ``ifec`` in
release 2.1 and 1 for the releases before it and for ``ifec64``. The patched
testbench's reset-value check covers the tables.

2.37 S-1 SLVT share of the loops
--------------------------------

The plan of the fast grade counted the loop cells of ``ifec`` at about half
their number. Counted on the netlist of ``ifec`` (section 17.5 of the
specification), the state, butterfly and compare cells of both arrays come
to 23,287 of 41,140 cells, 56.6%, and the state and compare cells alone to
13,790, 33.5%, so SLVT on the whole loop, or even on its state and compare
cells, breaks the SLVT cap of 28%. Every loop path misses the fast clock by
about the same amount, so a choice by slack would take them all.

The Vt plan is now chosen by stage. The state registers take SLVT, the
compare and select cells SLVT in order of setup slack up to a target share
of 27.5% and LVT beyond it, and the butterflies and the spares of the arrays
LVT. ``make vt-classes`` counts the classes on the netlist of ``ifec``, and
run R18 counts the cells by region, class and flavour at every stage and
reports the placed loop paths.

2.38 S-2 Non-loop paths and the RVT floor
-----------------------------------------

The combine, branch metric, control and SRAM read paths were pipelined for
830 MHz. The fast period is 150.7 ps shorter, so the combine's worst path
before recovery in R08, at +150.5 ps, falls to about -0.2 ps. The loop
cells, 56.6% of the block, are all SLVT or LVT, and the plan did not budget
the RVT floor of 30% against LVT outside them.

Outside the arrays, cells with under 20 ps of setup slack take LVT, worst
first, while RVT stays at 34% or more, and the placed trial must show 32% or
more. No RTL change is made. A path that only an RTL change could close,
such as a sixth combine stage, is reported with its cause and listed. The
placed path table by group (``make placed-paths``) and the Vt counts of run
R18 cover it.

2.39 S-3 SRAM read path against a typical-only view
---------------------------------------------------

The macro's view is typical only, and ``ifec`` derates it by 10%, to
239.8 ps from clock to output at SS. The kit's SDFHx1 is 1.48 times slower
at SS than at TT, and a macro that slows likewise would take about 323 ps,
83 ps more. In R08 the read setup slack at SS was +256.1 ps before the
leakage recovery and +155.4 ps after it. At the fast period these fall to
about +105.4 and +4.7 ps, and the recovered read path could then fail by
about 78 ps while sign-off passes.

The constraints of the fast grade derate the macro's delay arcs by the
kit's own ratios for SDFHx1, 1.56 late and 0.67 early with the 5% OCV
included (section 17.6 of the specification). With these derates sign-off
reads the worst read path at +150.3 ps of setup at SS and +151.4 ps of hold
at FF, before the leakage recovery (R18) and after it (R19), since the
swaps left the read paths as they were.

The project's SRAM path report, from which the SRAM clock offset windows
are derived, read the constraints of ``ifec`` on every level until R19, so
the fast grade's windows of R18 were derived from the wrong period and
derates. It now reads the level's own, and the windows were derived again
from the recovered block (R19, section 5).

2.40 S-4 Module under test of the testbench
-------------------------------------------

The testbench names its module under test from the array size, ``ifec`` at
32 units, and runs at the period of ``ifec`` unless it is given another. On
the RTL the wrapper ``ifec_fast`` would never be simulated, so a miswired
port would go unseen, and the flat netlist of the fast grade holds no module
``ifec`` for a netlist run to find. The workload's activity would also be
taken at 830 MHz.

``designs/ifec_fast_bench.patch`` takes the module under test from the
define ``IFEC_DUT``, which the design description of the fast grade sets to
``ifec_fast``, and leaves the testbench unchanged without it. Every run
passes ``+period_ns=1.0541``. The twelve bench runs of the fast grade's
sign-off in run R18 cover it, and ``make check-bench-top`` runs the bench
with a probe bound into ``ifec_fast`` whose line in the simulator's log
(``bench_top: ifec_fast at ifec_tb.dut.top_probe``) names the wrapper under
test. The check fails once ``IFEC_DUT`` is taken out of the design
description, which ``signoff/ifec_fast.toml`` plants as a fault.

2.41 S-5 Leakage of the fast lane
---------------------------------

The plan claimed that the fast lane saves the leakage of 128 SRAMs, four in
each of the 32 slices that a chip no longer needs. At TT an SLVT NAND2x1
leaks 4,269 pW, against 426 pW in LVT and 45.6 pW in RVT, and an SLVT
SDFHx1 13,207 pW, and the leakage recovery cannot take SLVT from loops with
little slack. A slice is then expected near 0.60 mW at TT 25 C against
0.528 mW for ``ifec``, and a lane of 56 slices near 33.6 mW against 33.8 mW
for 64 slices of ``ifec``, so the saving does not hold.

The claim is removed, and section 17.9 of the specification gives the
lane's leakage at both grades beside its estimates. At TT 25 C a fast slice
leaks 0.6425 mW before the recovery (R18) and 0.5686 mW after it (R19), of
which the four SRAMs take 0.5156 mW. A lane of 56 fast slices then leaks
31.84 mW, against 33.81 mW for 64 handed-off slices of ``ifec`` (R16), and
the fast lane saves 2.0 mW, not the leakage of 128 SRAMs.

2.42 P-22 Survivors of the fast grade
-------------------------------------

Mutants 24 (a valid flag of forward unit 17 stuck at 1), 98 (the control's
write request for boundaries 1 and 2) and 106 (the combine's held half-merge
loading every cycle, number 105 before the counter change of P-25) survive
the fast grade's bench, and R18 did not compare them with the unmutated
design.

``make DESIGN=ifec_fast check-mutant-survivors`` runs the unmutated design
and each mutant, applied as a patch in ``tests/mutants/ifec_fast/survivors``,
through the same 168 runs and compares every output port at both edges of
``clk``. The runs are the twelve bench runs from four start states (zeros,
ones and two random fills) and 60 more seeds of the ``noise``, ``contract``
and ``stress`` tests, each from an unknown start and from a random fill. No
port differs in any run for any of the three. The check fails on caught
mutant 0, which differs in every run.

Each patch gives the argument from the RTL. Mutant 24 acts only where the
unit's state is valid and its partner is not, which no section reaches,
because each start makes state 0 alone valid and the valid set grows by the
parity columns. Mutant 98 writes boundaries 1 and 2 into words 1 and 2 of
the codeword's own bank, and reads address only words 3 to 29. Mutant 106
loads ``held`` every cycle, but a high half always follows its low half by
one cycle, so the cycle marked valid holds the low half's maxima in both
designs. No equivalence proof was run, because the mutants change register
values in unreachable states, which a register-matched proof reports as a
difference.

Three seeds of the ``stress`` test (144, 147 and 151) end with fewer output
pairs than the test's own minimum on the unmutated fast grade at 1.0541 ns
(249, 308 and 280 of 336), so the comparison took seeds 161 to 163 in their
place. No pair that was checked was wrong. The locked bench runs other
seeds and passes, and the three pass on ``ifec`` and ``ifec64`` at
1.2048 ns.

2.43 P-23 Slews in the stage against sign-off
---------------------------------------------

R15 records a scan enable branch of ``ifec`` at 328 ps of slew in sign-off
against 34 ps in the stage, and R18's last ECO round ends with 2 pins over a
slew or load limit without naming them.

``make slew-compare`` writes the slew of every pin in the stage's timing
and in sign-off's, at SS in one mode, and lists the ten worst nets of each
class (clock, scan enable, signal) side by side. On the fast grade's hand-off
the clock slews agree within 2 ps, and the signal slews within 11 ps, worst
266.3 ps in the stage and 260.4 ps in sign-off, under the 300 ps of the
ECO's own limit. The scan enable tree agrees within 7 ps (254.9 against
254.7 ps) where the stage times ``scan_en`` as the shift constraints do.
Under the func constraints, which hold ``scan_en`` at 0, the stage gives the
held tree almost no slew (8.3 ps at that pin), while sign-off times the held
tree in full in both modes. That is the cause of R15's gap: on ``ifec``'s
build of that time the branch's pin read 35.6 ps in the stage under func
and 329.6 ps under the shift constraints, and 317.0 ps in sign-off. The two
extractions differ on that net by 12.6 ps only, the stage being the higher.

``ifec`` had no layout constraints of its own, so its stages from the clock
tree on timed the scan enable tree under func, and its 300 ps ECO limit
never reached it. On the layout of R21 sign-off then read 44 SE pins of the
backward array over the 320 ps limit, worst 386 ps. Its stages from the
clock tree on now read ``constraints/ifec_layout.sdc``, which frees
``scan_en`` as the layout constraints of the fast grade and ``ifec64`` do,
so the tree gets hold and slew repair there. Sign-off of the hand-off
built so (run R22) finds no pin over the slew limit in either mode, the
worst at 253.7 ps at SS.

The log of the fast grade's ECO round 2 does not name its two pins, and the
round overwrote the database that it counted on. ``make eco-limit-pins``
repeats the count with the stage's commands, and with the one cell that
round 2 resized set back to a delay cell it names ``rebuffer881/Y`` (371.5
ps) and ``hold16735/A`` (372.2 ps) on write data bit 191 to the upper SRAMs.
Both were over the ECO's 300 ps and over the library's 320 ps in that
reconstruction, and the round sized ``rebuffer881`` back to BUFx2. The
reconstruction is an inference from the cells that changed, not the round's
own report. The final database has no pin over either limit.

2.44 P-24 Comments of the fast grade's settings
-----------------------------------------------

The comment above ``array_density 0.55`` in ``flow/ifec_fast/config.tcl``
began with 53%, and the one above ``sram_clock_tap 2`` said "one level
above" against "two for ifec", whose value is 3. Each comment now gives the
value that is set and the reason, and the densities tried stay in R18. The
fast grade's stages rebuilt from the floorplan gave byte-identical DEFs and
netlist (R19).

2.45 P-25 Counters at the first edge of a core reset
----------------------------------------------------

The output register clears ``out_valid`` from the ``rst_n`` pin at the
first edge E of a core reset, but the counters took their increments from
the send state, which only the registered reset copy stops, at E+1. A
one-cycle reset at the edge that loads the last pair of a codeword left
that pair unsent, and a read of CODEWORDS taken at the first ``aclk`` edge
after E returned 1 where the interface specification gives 0. CORRECTED
likewise took the corrected bits of the pair loaded at E. Each counter now
has its own clock gate, enabled by ``rst_n``, by its clear or while the
reset copy is low, so the pin holds the counters at E without entering the
adders, whose carry chain its 480 ps input budget cannot cross. Run R21
gives the first form of the change, which did, and the new layouts. The
bench is frozen, so the test of this case is a patch,
``eco/04_core_reset_counter_bench.patch``: the patched copies of ``ifec``'s
ECO and of the fast grade carry it into their sign-off, and ``make
check-core-reset`` runs it on the frozen RTL at 32 and 64 units. Two
mutants of the counters' clock gates in sign-off's draw on ``rtl/``
(numbers 4 and 26 of ``ifec``, R22) survive the frozen bench and reopen
this fault; the patched copy's bench catches both, and ``make
check-core-reset-mutants`` applies each to a copy of ``rtl/`` and sees the
test fail on it.

2.46 P-26 Scan enable repair short of its margin
------------------------------------------------

The scan enable repair stage of ``ifec`` computed the delay that its 20 ps
margin needs, but placed a cell only where that need exceeded the margin,
that is where hold was already negative. A base layout with a few ps of
positive hold at FF would have gone to sign-off with no cell, although
sign-off had read that hold 6.6 ps below the stage's figure before. The stage now
repairs wherever the need is positive at either corner and prints any
corner that ends below the margin. Its choice of cell still rests on wires
estimated from the placement, which R21 lists as a weakness.

3 Checked and sound
===================

The reviewers worked the following items and found them sound:

* the column rule, which the powers of a primitive element of x^6 + x + 1
  meet, starting with the identity
* the 7-bit modulo metrics (spread 42, candidates 56) and the 8-bit rebased
  sums
* the LLR bound of ±21 and the two output slots
* bank reuse at 64 units
* the port budgets of the streams and of AXI4-Lite, and the pin counts on
  each edge
* the SRAM read path and the M6 capacity over one macro column for 448 write
  nets

The review of the derivative found the following sound: the 31-cycle period
and 32 slices a lane, the backward array idle 3 cycles a codeword, the
output slot margin of 7 edges with the stream busy 28 of 31 cycles, early
starts, a 32nd pair and the start spacing at 64 units, a pair in the first
cycle after ``rst_n`` rises, 16 scan chains of about 584 flip-flops, the
loop budget of about 1,150 ps, the IR estimate of about 2.6% and the cell
ceiling of 174,000. Its outline estimate of 223 x 178.5 um rested on a cell
area that the first synthesis did not reach, and the trial core is 217.8 x
173.3 um.
