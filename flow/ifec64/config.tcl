# =============================================================================
# config.tcl: ifec64 layout settings over those of ifec
# =============================================================================

source flow/config.tcl

set design          ifec64

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Trial outline, not frozen: the floorplan derives the die from the
# scan-inserted netlist and the SRAMs at the utilization and aspect of ifec,
# rounded to whole rows and sites, and prints the derivation
unset die_width die_height

# Region members carry the prefix of the ifec instance
set region_input    {u_ifec.u_input* u_ifec.u_branch* u_ifec.u_control*}
set region_forward  {u_ifec.u_forward.*}
set region_backward {u_ifec.u_backward.*}
set region_combine  {u_ifec.u_combine.*}
set region_output   {u_ifec.u_output.*}
set region_regs     {u_ifec.u_regs.*}

# A 64-unit butterfly needs a column of 57 um to match the wire density of the
# routed 32-unit arrays. The regions abut, because every micron of the width
# goes to the arrays.
set array_side_min  57.0
set region_gap      0.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# The M8/M9 mesh pitch is scaled from ifec, which drew 40.8 mW on a core of
# 27,329 um2 and dropped 1.92% with a 21.6 um mesh. Scaling the pitch by the
# inverse square root of the power density ratio keeps the mesh drop near
# that figure. At 70 mW on the trial core of 36,695 um2 the density is 1.278
# times that of ifec, which gives 21.6 / sqrt(1.278) = 19.11 um, rounded down
# to 19.04 um on the 0.08 um M9 tracks. The estimate of 70 mW (65 to 75 mW)
# stands until the derivative's workload has its own power figure.
set power_estimate_mw    70.0
set reference_power_mw   40.8
set reference_core_area  27329.0
set reference_mesh_pitch 21.6
