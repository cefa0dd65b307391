# =============================================================================
# config.tcl: ifec_fast layout settings over those of ifec
# =============================================================================

source flow/config.tcl

set design          ifec_fast
set sdc_file        constraints/ifec_fast_func.sdc

# From the clock tree on, the scan enable is timed into every SE pin, so that
# the first hold repair at FF covers its tree. Placement keeps the func
# constraints, where the unbuffered net would steer the placer.
set tree_sdc_file   constraints/ifec_fast_layout.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline, pins, M7 reservation and supply straps are those of ifec
# (flow/config.tcl), whose place the fast grade takes in the slice array.
# Region members carry the prefix of the ifec instance.

set region_input    {u_ifec.u_input* u_ifec.u_branch* u_ifec.u_control*}
set region_forward  {u_ifec.u_forward.*}
set region_backward {u_ifec.u_backward.*}
set region_combine  {u_ifec.u_combine.*}
set region_output   {u_ifec.u_output.*}
set region_regs     {u_ifec.u_regs.*}

# The input strip claims the logic that it shares with the output buffer
# first. In ifec's order the output strip took the control's slot decode, and
# the path from the slot register crossed the die twice (-708 ps at the first
# placement at 1,054 ps).
set region_order    {forward backward combine input output regs}

# The arrays fill their columns at 55%, against 62% for the other regions.
# At 62% the backward column overflowed inside itself at the first global
# route, where ifec's had none, because the SLVT plan and the fast clock's
# repair add about 600 cells to that array. The densities tried are in R18.
set array_density   0.55

# With the pins at ifec's places, ten vertical edges of the SRAM channel
# beside the lower west SRAM's pins stood one track over at global route, so
# a band along the pin edge of each column is held to half density.
set channel_band    {6.0 50.0}

# -----------------------------------------------------------------------------
# Threshold voltage
# -----------------------------------------------------------------------------

# By stage of the ACS loop, not by slack, because the loop paths of an array
# are nearly alike and SLVT by slack would take every loop cell. State
# registers (metric, valid and their holding copies) take SLVT, compare and
# select cells SLVT in order of slack up to the target share and LVT beyond
# it, butterflies LVT, and the rest RVT.
set vt_plan              1
set acs_arrays           {forward backward}
set acs_state_registers  {ARRAY.metric* ARRAY.valid* ARRAY.g_hold.held_metric* ARRAY.g_hold.held_valid*}
set acs_select_registers {ARRAY_branch.mask* ARRAY_branch.source_half*}
set acs_branch_registers {ARRAY_branch.*}
set vt_slvt_max          28.0
set vt_rvt_min           32.0
set vt_slvt_target       27.5

# Outside the loops, cells with less setup slack than this take LVT, worst
# first, while RVT stays at the target share or more. The combine, branch
# metric, control and SRAM read paths were pipelined for 830 MHz, and some
# miss in RVT at the fast clock (the output buffer's codeword count by 47 ps
# at the first global route).
set vt_lvt_slack         20.0
set vt_rvt_target        34.0

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# Clock, repair and hold buffers join the region of the cells they serve
set adopt_new_cells  1

# The SRAM clocks tap the net one level above the registers' leaf net (2),
# where ifec taps two levels above it (3). Their offset windows' early side is
# the read hold without the SRAM's clock-to-output, and tapped two levels up
# the upper two SRAMs came 7.6 and 8.3 ps too early at FF on the routed block.
set sram_clock_tap   2

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

set mode_sdcs {func constraints/ifec_fast_func.sdc shift constraints/ifec_fast_shift.sdc}
