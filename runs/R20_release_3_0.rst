.. ============================================================================
.. R20_release_3_0.rst: release 3.0 sign-off from a clean checkout
.. ============================================================================

R20 Release 3.0
===============

A fresh checkout of commit d3209c3 under ``/work``, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` once: the
rebuild of ``ifec``'s spared base from the RTL to GDS with its leakage
recovery, scan enable repair and metal-only ECO, ``ifec64`` to its views,
the fast grade ``ifec_fast`` from its patched copy to its leakage recovery
and views, the sign-off command with the release bars on the eight
configurations and the DRC draw of seed 3 on ``ifec``'s ECO, the project's
own checks on each database, and the reports. It took 147 minutes and ended
with the lines below.

.. code-block:: text

   85 passed, 0 failed, 1 open on listed rows
   SIGNOFF PASS ifec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec_leakage: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec_scan_enable: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec_metal_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec64_leakage: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec_fast_leakage: 31 passed; not applicable: antenna, rebuilt, levels

Later commits change only the documents, the run records, the README, the
reports of ``make slew-compare`` and ``make eco-limit-pins``, the survivor
comparison (``make check-mutant-survivors``) and CI. None of them is an
input of a layout stage, a view or a sign-off configuration.

1 Sign-off
==========

Each configuration passed with its planted faults caught and its figures
within 2% of ``runs/signoff.csv``, as the following table gives (slacks in
ps, setup at SS and hold at FF, leakage at TT 25 C).

=====================  ======  ======  ======  ===========  ========
Configuration          Faults  Setup   Hold    Leakage      Time
=====================  ======  ======  ======  ===========  ========
``ifec``               6       +51.5   +13.4   0.5428 mW    693 s
``ifec_leakage``       2       +16.0   +13.2   0.5283 mW    645 s
``ifec_scan_enable``   4       +16.0   +13.2   0.5283 mW    693 s
``ifec_metal_eco``     4       +16.0   +13.2   0.5283 mW    662 s
``ifec64``             7       +53.8   +11.6   0.6387 mW    1,136 s
``ifec64_leakage``     2       +22.5   +12.1   0.5446 mW    1,135 s
``ifec_fast``          9       +49.6   +13.3   0.6425 mW    632 s
``ifec_fast_leakage``  3       +21.2   +13.3   0.5686 mW    625 s
=====================  ======  ======  ======  ===========  ========

The nine faults of ``ifec_fast`` ran under the sign-off command for the
first time in this run (and in a check of the working build just before
it), where R18 had planted them by hand. The seed 3 DRC draw judged the
window of ``ifec``'s ECO wires again (``make eco-drc-windows``: 1 window,
1 judged).

2 Layouts and views
===================

``make check-ifec-layout`` and ``make check-ifec64-layout`` passed: the
release build's ``15_scan_enable.def`` and ``16_metal_eco.def`` of ``ifec``
have the SHA-256 of release 2.1 and ``11_final.def`` and ``13_leakage.def``
of ``ifec64`` those of release 2.0. The fast grade's ``6_spares.def``,
``11_final.def`` and ``13_leakage.def`` have the MD5 sums of the working
build of R19 (5e7dea65, 4e5e65e5 and f5cb2833).

``make views`` wrote every view of the three levels. Every view but the
GDS has the checksum of R17 for ``ifec``, of R14 for ``ifec64`` and of the
working build of R19 for ``ifec_fast``, and each GDS equals the working
build's but for its date records (``scripts/gds_compare.py``: 203, 201 and
232 records). The fast grade's manifest lists the following (checksums cut
to 16 digits).

.. code-block:: text

   ifec_fast.gds           100097710  090f23d95216583f  13_leakage
   ifec_fast.v               6267442  6e3bd13e20de44fa  13_leakage
   ifec_fast.lef               62310  4df671f46c30c700  13_leakage
   ifec_fast.spef           75896448  bc43e3a55aea656a  13_leakage
   ifec_fast.sdc               75220  3ab80c4fa747e0e3  13_leakage
   ifec_fast_shift.sdc         75238  da99b7d9d0d51c88  13_leakage
   ifec_fast_func_ss.lib      345343  3033a07db5868452  13_leakage
   ifec_fast_func_ff.lib      358429  9dc88e981e6a9e12  13_leakage
   ifec_fast_shift_ss.lib     350559  45d5060700d541e3  13_leakage
   ifec_fast_shift_ff.lib     363470  9b62f2854dccbb58  13_leakage
   ifec_fast_vt_mix.rpt         1063  497b45664af0d947  13_leakage

The manifests of ``ifec`` and ``ifec64`` list the checksums that R17 and
R14 give, but for these GDS files:

.. code-block:: text

   ifec.gds                 97982174  2dd797fa8764c0b7  16_metal_eco
   ifec64.gds              162484200  42be6b348c2578d6  13_leakage

3 Own checks
============

Of the 86 lines of the run, the eight sign-offs, the DRC draw of seed 3 and
76 own checks and reports passed, and the one open line is the listed
overflow of ``ifec64`` (``ifec64_overflow``). The own checks of the fast
grade are the wrapper's bench run, the scan shift through its 16 chains in
``11_final.v`` and ``13_leakage.v``, the four-state reset of its patched
RTL and both netlists, the Vt mix, the floorplan rules, the clock skew and
SRAM windows, the spares, the overflow at placement, the hand-off LEF
against the routed DEF and the abstract against ``ifec``'s. On the
hand-off the SRAM clocks stand -16.8 to -7.0 ps from the mean register
arrival at FF, inside their windows, and the scan enable keeps 41.3 ps of
hold at FF. ``signoff/pending`` holds only the project's row
``ifec64_overflow``.

4 Not run
=========

CI on the release commit itself was not run; it ran on the later head
(README). The DRC deck sampled 61 of 304 windows on ``ifec`` and the fast
grade and 83 of 414 on ``ifec64`` in each configuration, as before.
