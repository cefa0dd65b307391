.. ============================================================================
.. R01_sizing.rst: first synthesis and the choice of ACS_UNITS
.. ============================================================================

R01 First synthesis and array size
==================================

The RTL was synthesized at full size at both allowed array sizes to choose
``ACS_UNITS``. The first pair of runs built for area with the SS RVT library
and no constraints, and the second built the chosen size against the clock.

The cell counts are given in the following table.

==========  ===========================  =======  =========  ==================
ACS_UNITS   Synthesis                    Cells    Registers  Area incl. SRAMs
==========  ===========================  =======  =========  ==================
32          area only, RVT               42,590   6,526      11,256 um2
64          area only, RVT               75,833   8,903      14,895 um2
32          timed at 1,205 ps, R/L/SL    41,144   6,526      11,930 um2
==========  ===========================  =======  =========  ==================

The specification asks for about 52,000 placed cells. At 32 units the timed
netlist has 41,144 cells, and placement, the clock trees and hold repair are
expected to add some 10 to 20%. At 64 units the netlist alone is 46% over the
estimate, and the butterflies would need array regions of about 100 um, which
the outline cannot hold. ``ACS_UNITS`` is therefore 32. The count stays as it
is: the design is neither padded nor cut to reach the estimate.

The timed netlist has 73.7% RVT, 23.0% LVT and 3.3% SLVT cells, within the
Vt-mix targets before placement.
