.. ============================================================================
.. R17_release_2_1.rst: release 2.1 sign-off from a clean checkout
.. ============================================================================

R17 Release 2.1
===============

A fresh checkout of commit 8bc0106 under ``/work``, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` once: the
rebuild of ``ifec``'s spared base from the RTL to GDS, its leakage recovery
and scan enable repair, the synthesis of the patched copy and the
metal-only ECO, the views of the ECO database, ``ifec64`` to its views, the
sign-off command with the release bars on the six configurations and the
DRC draw of seed 3 on the ECO, the project's own checks on each database,
and the reports. It took 130 minutes and ended with the lines below.

.. code-block:: text

   61 passed, 0 failed, 1 open on listed rows
   SIGNOFF PASS ifec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec_leakage: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec_scan_enable: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec_metal_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec64_leakage: 31 passed; not applicable: antenna, rebuilt, levels

Later commits change only the documents, the run records and the README.

1 ifec
======

The four configurations of ``ifec`` passed with their planted faults caught
(6, 2, 4 and 4) and their figures within 2% of ``runs/signoff.csv``, which
R15 and R16 recorded. The release build came out as R15's and R16's: its
``15_scan_enable.def`` and ``16_metal_eco.def`` have the same checksums
(md5 45472e10 and 369ba6bd), its synthesized netlist is release 2.0's
(md5 c8c699e3), and the patched copy's synthesis is R16's (md5 0cd1c039).
Every hand-off view but the GDS has R16's checksum; the GDS differs from
R16's in its 203 date records only (``scripts/gds_compare.py``). The sign-off times were 704 s (``ifec``), 723 s
(``ifec_leakage``), 829 s (``ifec_scan_enable``) and 799 s
(``ifec_metal_eco``).

The ECO's DRC window was judged in the release run itself: the seed 3 draw
took 399 s and passed, and ``make eco-drc-windows`` over the ECO's
sign-off and that draw reads as follows.

.. code-block:: text

   12,15    119.8 142.3 129.8 151.7    _08035_ _45980_ spare_g03_lo u_regs.ctrl_ena ifec_metal_eco_drc3 (window53)
   eco_drc_windows: 1 windows hold changed wires, 1 judged, 0 not judged

2 ifec64
========

``make check-ifec64-layout`` passed: the release build's
``11_final.def`` and ``13_leakage.def`` of ``ifec64`` have the SHA-256 of
release 2.0's (run R14), so the shared scripts that the spare stage and the
hold settings of ``ifec`` changed left ``ifec64``'s layout as it was. Both of
its configurations passed with their faults caught (7 and 2) and their
figures within 2% of the record. The global-route overflow of ``ifec64``
stays open as listed (``ifec64_overflow``).

3 Own checks
============

Of the 62 lines of the run, the six sign-offs, the DRC draw of seed 3
and 54 own checks and reports passed, and the one open line is the listed
overflow of ``ifec64``. The own checks on the ECO's database are the scan
shift through all 16 chains, the four-state reset of the patched RTL and of
``16_metal_eco.v`` with the patched reset bench, the Vt mix, the floorplan
rules, the clock skew and SRAM windows, the spares with one in use, the
hand-off LEF against the routed DEF and against the spared base's, and the
DRC windows of the ECO. ``signoff/pending`` holds only the project's row
``ifec64_overflow``.

CI (``.ci/run`` in a clean clone of 8bc0106 with an empty HOME) passed its
13 checks in 5.5 minutes, the function checks of the patched copy among
them.

4 Hand-off views of ifec
========================

``make views`` wrote every view from ``16_metal_eco``; the manifest lists
the following (checksums cut to 16 digits). The LEF equals the spared
base's abstract (``make check-eco-lef``).

.. code-block:: text

   ifec.gds              97982174  a4de0caa4e56ce1c  16_metal_eco
   ifec.v                 5933454  d1db6113f90e221d  16_metal_eco
   ifec.lef                 62295  8c191da34328a30d  16_metal_eco
   ifec.spef             71560553  f0346af9b3fe6c98  16_metal_eco
   ifec.sdc                 74041  76cb01024d1e4a32  16_metal_eco
   ifec_shift.sdc           74059  f0c6359820f0ae01  16_metal_eco
   ifec_func_ss.lib        347485  f290466e86522700  16_metal_eco
   ifec_func_ff.lib        360452  45e062db84399d4c  16_metal_eco
   ifec_shift_ss.lib       352931  00d704eb5200cc72  16_metal_eco
   ifec_shift_ff.lib       365616  7a5393601c3ab344  16_metal_eco
   ifec_vt_mix.rpt           1032  b2d0493c1b92a851  16_metal_eco
