# =============================================================================
# ifec_fast_layout.sdc: layout constraints of ifec_fast, scan enable free
# =============================================================================

# The layout stages from the clock tree on read these constraints. They are
# ifec_fast_func.sdc without its case analysis on scan_en, so that scan_en
# keeps its functional hold budget into every SE pin and clock gate, and the
# first hold repair at FF covers its tree and the scan chains, which
# ifec_fast_shift.sdc times with the same minimum budget at sign-off.

source constraints/ifec_fast_func.sdc

unset_case_analysis [get_ports scan_en]

# Setup into the SE pins is judged in shift mode at the 10 ns shift period.
# In func the pin is held at 0, and a setup check at the fast clock would only
# size the tree for a transition that never happens in that mode.
set_false_path -setup -from [get_ports scan_en]

# The SRAM clock offset window at FF spans the read hold without the SRAM's
# clock-to-output, whose view is typical only, plus the write hold, so hold
# repair keeps 20 ps more at the SRAM pins, as for ifec64
set_clock_uncertainty -hold [expr {8 + 20}] [get_pins {u_ifec.u_store.u_bank*.u_macro/clk}]
