# =============================================================================
# ifec_layout.sdc: layout constraints of ifec, scan enable free
# =============================================================================

# The layout stages from the clock tree on read these constraints. They are
# func.sdc without its case analysis on scan_en, so that the scan enable tree
# is timed into every SE pin and clock gate and gets hold and slew repair.
# Under func alone the held tree has almost no slew in the stages, while
# sign-off times it in full and can find SE pins over the slew limit.

source constraints/func.sdc

unset_case_analysis [get_ports scan_en]

# Setup into the SE pins is judged in shift mode at the 10 ns shift period.
# In func the pin is held at 0, and a setup check at the 1.2 ns clk period
# would only size the tree for a transition that never happens in that mode.
set_false_path -setup -from [get_ports scan_en]
