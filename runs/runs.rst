.. ============================================================================
.. runs.rst: table of layout runs
.. ============================================================================

Runs
====

Every run that decided something is listed in the following table. Slacks
are at SS with 5% derates and the specification's uncertainty, in ps, and
hold is at FF once the clock trees are built (ideal clocks before). Overflow
is in tracks at global route of the placement (for R12 and R13 also after the clock
trees and hold buffers). DRC counts the sign-off deck's markers where
sign-off ran, otherwise the router's. R13 and R14 give ``ifec64``'s
handed-off database; R14 also signed off ``ifec`` with R09's figures.
R15 and R16 give ``ifec``'s spared base and its metal-only ECO, the
hand-off of release 2.1, and R17 signs off both levels from a fresh
checkout of release 2.1. R18 gives the placed trials and the first full
pass of the fast grade ``ifec_fast`` at 1.0541 ns, before its leakage
recovery, and R19 its leakage recovery, the fast grade's hand-off. R20
signs off the three levels from a fresh checkout of release 3.0. R21 lays
out every level again after the counter change, and R22 signs the new
layouts off from a fresh checkout; their rows give ``ifec``'s hand-off, and
the run records give the other levels.

===  ==========================  =======  =====  ======  =====  ========  =====  ==========
Run  Stage reached               Commit   WNS    TNS     Hold   Overflow  DRC    Cell area
===  ==========================  =======  =====  ======  =====  ========  =====  ==========
R01  synthesis                   ba3de61  +1     0       n/a    n/a       n/a    5,860 um2
R02  global route                be07277  +38.5  0       -5.2   114       n/a    6,788 um2
R03  sign-off                    db5b172  +55.1  0       +7.0   114       136    6,798 um2
R04  sign-off                    8b2280b  +69.0  0       +10.5  12        1,173  6,829 um2
R05  sign-off PASS               707060d  +35.7  0       +7.9   0         0      6,820 um2
R06  leakage ECO sign-off PASS   dabfb11  +15.2  0       +7.9   0         0      6,820 um2
R07  clean make signoff, PASS    c7342f2  +15.2  0       +7.9   0         0      6,820 um2
R08  release 1.0, PASS           53dec5c  +15.2  0       +7.9   0         0      6,820 um2
R09  release 1.1, PASS           2d3640f  +15.2  0       +7.6   0         0      6,820 um2
R10  ifec64 trial, global route  57bf45b  -0.4   -0.4    n/a    10        n/a    11,852 um2
R11  ifec at the head, PASS      a31af01  +15.2  0       +7.6   0         0      6,820 um2
R12  ifec64 full pass, PASS      fc47412  +53.8  0       +11.6  36, 23    0      12,324 um2
R13  ifec64 leakage ECO, PASS    1e372c9  +22.5  0       +12.1  36, 23    0      12,324 um2
R14  release 2.0, PASS           182f04e  +22.5  0       +12.1  36, 23    0      12,324 um2
R15  ifec spared base, PASS      4235b8d  +16.0  0       +13.2  0         0      6,913 um2
R16  ifec metal-only ECO, PASS   4235b8d  +16.0  0       +13.2  0         0      6,913 um2
R17  release 2.1, PASS           8bc0106  +16.0  0       +13.2  0         0      6,913 um2
R18  ifec_fast full pass, PASS   cec2725  +49.6  0       +13.3  0         0      7,198 um2
R19  ifec_fast leakage, PASS     539ea49  +21.2  0       +13.3  0         0      7,198 um2
R20  release 3.0, PASS           d3209c3  +21.2  0       +13.3  0         0      7,198 um2
R21  new layouts to hand-off     fa09624  +20.0  0       +13.9  0         n/a    6,970 um2
R22  make signoff, three levels  1e7971d  +28.4  0       +13.4  0         0      6,970 um2
===  ==========================  =======  =====  ======  =====  ========  =====  ==========
