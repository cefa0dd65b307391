.. ============================================================================
.. R05_signoff_pass.rst: clean rebuild and sign-off at the 26 um channel
.. ============================================================================

R05 Clean rebuild and sign-off
==============================

After R04 two changes went in. The V6 cuts of the grid were spaced to a
78 nm pitch, because a clean ``make signoff`` of R04 passed every check but
drc, which found 1,173 V6.S.1-2-3 markers (pdngen had packed the M6 to M7
cuts 34 nm apart). The SRAM channel was widened from 20 to 26 um inside the
frozen outline, because the 12 tracks of overflow that R04 left all lay in
the channel. Trial global routes gave the figures in the following table.

=========  ========================================  ===========================
Channel    Overflow at global route of the placed    Forward / backward ACS loop
           block, M2 to M7 (tracks)                  at global route (ps)
=========  ========================================  ===========================
20 um      12 (R04)                                  +43.7 / +72.9
24 um      2                                         +92.4 / +100.5
26 um      0                                         +55.0 / +74.4
=========  ========================================  ===========================

A fresh checkout of commit 707060d was then built from the RTL to GDS and
the views, and ``make signoff SIGNOFF_ARGS=--record`` ran the sign-off
command and the project's own checks, 8 threads, 38 minutes in all. The
verdict was ``SIGNOFF PASS ifec: 28 passed``, with frozen, antenna, rebuilt,
levels, faults and record not applicable (record because this run wrote
``runs/signoff.csv``). All eight own checks passed.

The main figures are given in the following table.

=================================  =============================================
Figure                             Value
=================================  =============================================
Setup slack, func, SS / FF         +35.7 ps / +434.5 ps
Hold slack, func, SS / FF          +26.0 ps / +7.9 ps
Setup slack, shift, SS             +5,467.6 ps
Clock skew, latency, slew at TT    35.8 ps, 252.3 ps, 47.7 ps
Port skew                          21.3 ps
Router violations, DRC markers     0, 0 (deck on a sample of the windows)
Static IR drop                     1.92% (13.4 mV), limit 3%
Power of the workload              40.8 mW, of which SRAMs 21.6 mW
Leakage at TT 25 C                 0.541 mW
Placed cells, cell area            47,073, 6,819.6 um2, 48.2% with macros
Vt mix, own check                  RVT 74.6%, LVT 22.0%, SLVT 3.4%
Clock skew check, SS               clk 37.7 ps, aclk 2.0 ps, offset 9.1 ps
=================================  =============================================

The drc check samples the die: the deck ran on 61 of its 304 windows of
10 um, and other windows were not checked in this run. The SRAM's timing and
power come from its typical-only view, so the slack on paths through the
macros and the power and IR figures are estimates.
