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

# The SRAM clock offset window (specification, section 10) at FF spans the
# read hold without the SRAM's clock-to-output, whose view is typical only,
# plus the write hold. On the first routed trial that sum was -0.3 to 19.8 ps
# for the four macros, so hold repair keeps 20 ps more at the SRAM pins.
# Setup is unchanged. By the windows of the routed block of fc47412 the
# margin could go (their early sides lie 22.8 to 38.6 ps before the offsets
# at FF), and without it hold repair put 1,043 cells on the SRAM inputs
# against 1,659, but both builds without it (run R13) left setup at SS after
# routing at 20.7 and 17.3 ps against 32.0 ps, so it stays
# (specification, section 14.10).
set_clock_uncertainty -hold [expr {8 + 20}] [get_pins {u_ifec.u_store.u_bank*.u_macro/clk}]
