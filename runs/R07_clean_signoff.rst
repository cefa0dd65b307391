.. ============================================================================
.. R07_clean_signoff.rst: clean make signoff with the leakage ECO
.. ============================================================================

R07 Clean sign-off with the leakage ECO
=======================================

A fresh checkout of commit c7342f2 ran ``make signoff`` with 8 threads: the
rebuild from RTL to GDS and views, the sign-off command, the project's own
checks, then the leakage ECO with its own sign-off configuration and Vt mix.
It took 60 minutes and ended with the lines below.

.. code-block:: text

   11 passed, 0 failed
   SIGNOFF PASS ifec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifec_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared both configurations with ``runs/signoff.csv`` and
passed, and the flow reproduced the figures of R05 and R06 exactly, as given
in the following table.

===============================  ==============  ==============
Figure                           ifec            ifec_leakage
===============================  ==============  ==============
Setup slack, func, SS            +35.7 ps        +15.2 ps
Hold slack, func, FF             +7.9 ps         +7.9 ps
Leakage at TT 25 C               0.541 mW        0.528 mW
Vt mix RVT / LVT / SLVT          74.6/22.0/3.4%  84.7/15.1/0.2%
Cells resized, added, moved      n/a             5,920, 0, 0
Nets routed again                n/a             0
===============================  ==============  ==============

The drc check of each configuration sampled a fifth of the die's windows,
and the SRAM's figures rest on its typical-only view, as in R05.
