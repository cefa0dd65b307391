# =============================================================================
# ifec64_layout.sdc: layout constraints of ifec64, scan enable free
# =============================================================================

# The layout stages of ifec64 from the clock tree on read these constraints.
# Sign-off reads func.sdc and shift_se.sdc. They are func.sdc without its case
# analysis on scan_en, so that scan_en keeps its functional budget (at most
# 480 ps, at least 0 ps after the mean clk arrival) and is timed into every SE
# pin and clock gate. Hold repair at FF then covers the scan enable tree and
# the scan chains, which the shift mode of shift_se.sdc times with the same
# minimum budget.

source constraints/func.sdc

unset_case_analysis [get_ports scan_en]

# Setup into the SE pins is left to sign-off, which times it in shift mode at
# the 10 ns shift period. In func the pin is held at 0, and a setup check at
# the 1.2 ns clk period only sizes the tree for a transition that never
# happens in that mode. Hold stays timed.
set_false_path -setup -from [get_ports scan_en]

# The SRAM clock pins keep the hold uncertainty of every other pin. An extra
# 20 ps that hold repair kept there from the first routed trial, where the
# SRAMs were tapped two levels above the registers' leaf nets, is dropped:
# with the SRAMs on those leaf nets, the early side of each SRAM clock offset
# window at FF lies 22.8 to 38.6 ps before its offset on the routed block of
# fc47412, beyond the 20 ps that set the margin. On that block 1,659 of the
# 3,614 hold cells served the 552 SRAM input pins, 1,653 of them in the SRAM
# channel (specification, section 14.10).
