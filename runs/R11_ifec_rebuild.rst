.. ============================================================================
.. R11_ifec_rebuild.rst: ifec rebuilt and signed off at the head
.. ============================================================================

R11 ifec rebuilt at the head
============================

The derivative's work changed files that the flow of ``ifec`` shares: the
Makefile and the synthesis include take the level from ``DESIGN``, the
stages read their settings through ``FLOW_CONFIG``, the floorplan and the
placement stages gained settings that only ``ifec64`` sets, and the RTL
gained 64-unit branches and assertions. A fresh checkout of commit a31af01,
which holds all of those, with an empty build folder, ran ``make signoff
THREADS=8`` once: the rebuild from RTL to GDS, the leakage recovery, the
scan enable repair, the views, the sign-off command on the three
configurations of ``ifec`` and the project's own checks on each. It took
116 minutes, with other runs beside it, and ended with the lines below.

.. code-block:: text

   25 passed, 0 failed
   SIGNOFF PASS ifec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ifec_scan_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off steps of the run are given below.

.. code-block:: text

   PASS  signoff (1779 s)
         SIGNOFF PASS ifec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  leakage signoff (2007 s)
         SIGNOFF PASS ifec_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  scan enable signoff (1802 s)
         SIGNOFF PASS ifec_scan_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the three reports equals R09's, for the handed-off
database setup +15.2 ps at SS, hold +7.9 ps (func) and +7.6 ps (shift) at
FF, and leakage 0.5278 mW at TT 25 C. The run was made without
``--release``, so the faults that only a release
run plants were not planted here; R09 planted them on the same databases.

1 Databases against release 1.1
===============================

Every file that the rebuild made is compared with the one that R09 made
from commit 2d3640f in the following table.

======================================================  ======================
Files                                                   Against R09
======================================================  ======================
``1_synth.v``, ``6_place.def`` and ``.odb``             byte-identical
``11_final.def``, ``11_final.v``, ``10_eco.spef``       byte-identical
``13_leakage.def``                                      byte-identical
``15_scan_enable.def``, ``.v``, ``.spef``               byte-identical
Views: LEF, Liberty of each mode and corner, SDC        byte-identical
GDS of 11_final, 13_leakage and 15_scan_enable          same layout (strmcmp)
======================================================  ======================

The GDS files differ only in the dates of their headers: KLayout's
``strmcmp`` finds no difference in any cell, and it fails on two GDS that do
differ (11_final against 13_leakage). The sign-off of release 1.1 therefore
stands at the head.

Later commits changed the placement stage (partial blockages, which
``ifec`` has none of, go before repair), the global-route stage (a report
of cell usage) and the Makefile. At commits 4b23780 and 57bf45b a fresh
build of ``ifec`` through global route gave ``1_synth.v``, ``6_place.odb``, ``6_place.def``
and ``7_groute.def`` byte-identical to release 1.1's, and the stages after
placement read only ``6_place.odb`` and scripts unchanged since a31af01.

2 Worst paths with the branch-metric groups
===========================================

The worst-path table of this run (``make worst-paths`` on the sign-off of
``11_final``) gains the groups of the branch-metric registers into the ACS
state registers, which R08 and R09 left out. The rows of the loop and
branch-metric groups are given in the following table in ps.

=====  =======================  ====================  ====================  =====
Check  Group                    Start                 End                   Slack
=====  =======================  ====================  ====================  =====
setup  forward ACS loop         ``metric[105]``       ``held_metric[12]``   53.1
setup  backward ACS loop        ``metric[378]``       ``held_metric[83]``   35.7
setup  forward branch metrics   ``source_half[2]``    ``held_metric[148]``  54.4
setup  backward branch metrics  ``source_half[0]``    ``held_metric[83]``   56.5
hold   forward ACS loop         ``held_metric[118]``  ``metric[118]``       15.0
hold   backward ACS loop        ``held_metric[100]``  ``metric[100]``       14.2
hold   forward branch metrics   ``llr0[3]``           ``held_metric[199]``  64.3
hold   backward branch metrics  ``llr0[3]``           ``metric[409]``       56.1
=====  =======================  ====================  ====================  =====

Setup is at SS and hold at FF. The branch-metric groups have more slack
than the backward loop at 32 units, unlike at 64 units, where they bind
(R10).
