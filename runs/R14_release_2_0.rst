.. ============================================================================
.. R14_release_2_0.rst: release 2.0 sign-off from a clean checkout
.. ============================================================================

R14 Release 2.0
===============

A fresh checkout of commit 182f04e, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` once: the rebuild of both
levels from RTL to their views, the sign-off command with the release bars
on the five configurations, the project's own checks on each database,
and the reports of this record. It took 95 minutes and ended
with the lines below.

.. code-block:: text

   45 passed, 0 failed, 1 open on listed rows
   SIGNOFF PASS ifec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec_leakage: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec_scan_enable: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ifec64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec64_leakage: 31 passed; not applicable: antenna, rebuilt, levels

The five configurations judge ``ifec``'s signed-off routed database
(``ifec``, ``11_final``), its leakage recovery of release 1.0
(``ifec_leakage``, ``13_leakage``) and its scan enable repair of release
1.1 (``ifec_scan_enable``, ``15_scan_enable``), which is handed off, and
``ifec64``'s signed-off routed database (``ifec64``, ``11_final``) and its
leakage recovery (``ifec64_leakage``, ``13_leakage``), which is handed off.
Each release run planted every fault of its configuration, and each fault
was caught: 6, 2 and 3 for the three of ``ifec``, 7 and 2 for those of
``ifec64``. Each record check compared the run's main figures with
``runs/signoff.csv``, within 2%.

1 First attempt
===============

The same command on a fresh checkout of the commit before, 0cacfde, signed
off the three configurations of ``ifec`` and passed every own check of
``ifec`` and the first nine of ``ifec64``, but failed the sign-off of
``ifec64``:

.. code-block:: text

   ERROR drc          0 of 1 items passed, 220 s
           error run: files.gds: there is no file build/ifec64/11_final.gds
   ERROR lvs          0 of 1 items passed, 220 s
           error run: files.gds: there is no file build/ifec64/11_final.gds
   SIGNOFF FAIL ifec64 (not signed off): 28 passed; failed: drc, lvs; not applicable:
     frozen, antenna, rebuilt, levels

``make signoff`` built ``ifec64``'s views and global route but not the GDS
of its routed block, which only that configuration reads. Commit 182f04e
builds it, and the run was stopped and started again from a fresh
checkout of that commit.

2 Own checks
============

Beside the five sign-off runs, ``scripts/signoff.sh`` ran 41 of the
project's own checks and reports on the databases of both levels: scan
shift, four-state reset, Vt mix, floorplan rules and clock skew on each
database, the LEF of each hand-off, ``ifec64``'s largest4 and overflow,
the worst-path tables, the leakage splits, the SRAM paths and the hold
cells. 40 passed. The one that failed is the global-route overflow of ``ifec64``,
which ``signoff/pending`` lists as the project's row ``ifec64_overflow``:

.. code-block:: text

   OPEN  ifec64 overflow (0 s), listed as ifec64_overflow in signoff/pending
   pass  region forward   overflow     0
   FAIL  region backward  overflow    27
         region combine   overflow     4
         region regs      overflow     3
         outside regions   overflow     2
         total             overflow    36 in 36 entries

3 Hand-off views
================

The views of ``ifec`` come from ``15_scan_enable`` as in release 1.1. Their
checksums, cut to 16 digits, equal R09's but for the GDS:

.. code-block:: text

   database  15_scan_enable
   commit    182f04e18026c02b058779f049249d4c0ad1957d

   file                     bytes  sha256 (first 16)  R09
   ifec.gds              98228910  954fcf79597c7e88   a0faa2702e82bca0
   ifec.v                 5848647  9ff24b158a5fd0cd   equal
   ifec.lef                 62295  8c191da34328a30d   equal
   ifec.spef             71415744  508282c3c22f88be   equal
   ifec.sdc                 75133  b4347b25c121da54   equal
   ifec_shift.sdc           75151  d91665724fb7c93f   equal
   ifec_func_ss.lib        350945  32a478eeba0e3485   equal
   ifec_func_ff.lib        361763  b6bb0449b3a23469   equal
   ifec_shift_ss.lib       356279  ab5ea9393a001fc6   equal
   ifec_shift_ff.lib       366938  59f2e5442c4ec1d7   equal
   ifec_vt_mix.rpt            922  f9692b7fcc7b998e   equal

The GDS has R09's size (98,228,910 bytes). ``scripts/gds_compare.py``
found it equal to the GDS of a rebuild of the same inputs in the working
build but for the 1,170 bytes of its 195 date records; R09's own GDS was
not kept, so it was not compared with that file. The synthesized netlist
is byte-identical to release 1.1's (MD5 c8c699e3).

The views of ``ifec64`` come from ``13_leakage``:

.. code-block:: text

   database  13_leakage
   commit    182f04e18026c02b058779f049249d4c0ad1957d

   file                      bytes  sha256 (first 16)  database
   ifec64.gds            162484200  258e9c6d0cab3982   13_leakage
   ifec64.v               11193410  120a5a7323ca1d9c   13_leakage
   ifec64.lef                68832  eb8f7eb7ec1ff3b5   13_leakage
   ifec64.spef           136588196  4374b9f658dadc84   13_leakage
   ifec64.sdc                75743  fbf77f93674837fa   13_leakage
   ifec64_shift.sdc          75761  b6a73a809a7632ac   13_leakage
   ifec64_func_ss.lib       336330  e300e3846b301412   13_leakage
   ifec64_func_ff.lib       343946  4d30256cd4449859   13_leakage
   ifec64_shift_ss.lib      341671  b77528d767997f02   13_leakage
   ifec64_shift_ff.lib      348949  8cf9a927e5fba436   13_leakage
   ifec64_vt_mix.rpt           948  b965fd375786bcdb   13_leakage

Its netlist, SPEF, LEF, SDC, Liberty and Vt-mix views have the checksums
of the views that the working build wrote for R13, and its GDS differs from
that build's only in its 201 date records (``scripts/gds_compare.py``).
``11_final.def`` is byte-identical to R12's and ``13_leakage.def`` to
R13's, and ``make DESIGN=ifec64 check-lef`` passed on the LEF against
``13_leakage``.

4 Figures
=========

The main sign-off figures of the five databases are given in the
following table. Each equals the figure recorded in ``runs/signoff.csv``
by R09 (``ifec``), R12 (``ifec64``) and R13 (``ifec64_leakage``).

=================================  ========  ============  ================  ========  ==============
Figure                             ifec      ifec_leakage  ifec_scan_enable  ifec64    ifec64_leakage
=================================  ========  ============  ================  ========  ==============
Setup, func, SS (ps)               +35.7     +15.2         +15.2             +53.8     +22.5
Hold, func, FF (ps)                +7.9      +7.9          +7.9              +11.6     +12.1
Hold, shift, FF (ps)               +7.9      +7.9          +7.6              +11.6     +12.1
Static IR drop, worse rail         1.92%     1.91%         1.91%             1.47%     1.42%
Power, workload at TT (mW)         40.84     40.68         40.68             65.03     63.57
Leakage at TT 25 C (mW)            0.541     0.528         0.528             0.639     0.545
DRC markers judged                 0         0             0                 0         0
Mutants caught, all / control (%)  100 / 80  100 / 80      100 / 80          93 / 95   93 / 95
=================================  ========  ============  ================  ========  ==============

5 Not checked
=============

- The drc check of each configuration samples windows of the die: 61 of
  304 on ``ifec`` and 83 of 414 on ``ifec64``. One more draw of 83 windows
  (``signoff run signoff/ifec64_leakage.toml --only drc --seed 2``) on the
  working build's ``13_leakage``, whose DEF and GDS inputs are those of
  this run, passed as well, with 0 markers judged; its overlap with the
  release draw was not counted.
- The SRAM is a black box in DRC and LVS, ASAP7 has no LVS deck (the check
  traced metal and vias to the cells' pins), and every figure through an
  SRAM rests on its typical-only view.
- ``make DESIGN=ifec64 check-overflow`` fails, as listed (P-14).
