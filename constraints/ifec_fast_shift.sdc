# =============================================================================
# ifec_fast_shift.sdc: scan shift mode constraints of ifec_fast
# =============================================================================

# Times in ps, loads in fF

source constraints/shift_se.sdc

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

# The SRAM takes the same kit ratios as in ifec_fast_func.sdc, so that the
# read hold of this mode is judged on the same early arcs
set_timing_derate -early 0.67 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.56 -cell_delay [get_lib_cells */fakeram7_64x256]
