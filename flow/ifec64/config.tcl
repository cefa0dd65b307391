# =============================================================================
# config.tcl: ifec64 layout settings over those of ifec
# =============================================================================

source flow/config.tcl

set design          ifec64

# From the clock tree on, the scan enable is timed into every SE pin, so that
# hold repair at FF covers its tree (constraints/ifec64_layout.sdc). Placement
# keeps func.sdc, where the unbuffered net would steer the placer.
set tree_sdc_file   constraints/ifec64_layout.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline frozen with the RTL at 969cbc8. The floorplan derived it from that
# netlist's scan-inserted cells (75,235 cells, 10,456.0 um2, 11,180.2 um2
# with 9,934 flops at their scan twin's area) and the SRAMs (6,224.4 um2) at
# 46% and a die 1.25 times as wide as tall: core 643 rows by 4,039 sites,
# 218.106 x 173.610 um, die 222.426 x 177.930 um (39,576.26 um2).
set die_width       222.426
set die_height      177.930

# Pins placed by the netlist within each edge's span, not at ifec's places.
# With the places of release 2.0's abstract the counter change's layout
# missed setup at SS by 11.7 ps on the combine's stage 3 (run R21).
unset pin_placement

# Region members carry the prefix of the ifec instance
set region_input    {u_ifec.u_input*}
set region_forward  {u_ifec.u_forward.*}
set region_backward {u_ifec.u_backward.*}
set region_combine  {u_ifec.u_combine.*}
set region_output   {u_ifec.u_output.*}
set region_regs     {u_ifec.u_regs.*}

# The forward branch metric registers drive every unit of their array, so
# they stand in its region, where their fan-out trees are shortest. The
# backward ones stay free, because in the backward region their input from
# the west crowded the north edge (17 overflow over the registers).
set region_forward_inputs {u_ifec.u_forward_branch.*}

# A 64-unit butterfly needs a column of 57 um to match the wire density of the
# routed 32-unit arrays. Full-height strips leave the arrays only 51 to 53 um
# of this core, so the input strip holds the north end of the west edge and
# the output strip the south end of the east edge, and the arrays reach the
# core's sides below and above them. The forward array then stands beside the
# bank it writes, and the backward array's whole west side faces the combine,
# which takes its 2,048 candidate-sum wires.
set array_side_min  57.0
set region_gap      0.0
set input_height    80.0
set output_height   60.0

# The arrays fill their columns at 52%, against 62% for the other regions,
# and the backward array holds a band along its shared edge with the combine
# to 40%, because the candidate sums cross that edge on M2, M4 and M6 only.
# At 57% and a 6 um band at 50% global route still overflowed by 1 to 3
# inside the backward array.
set array_density   0.52
set interface_band  {8.0 40.0}

# The register file stays at the north centre. On trial H (run R13) it stood
# above the empty north-west corner (regs_span {8.6 64.6}), which cleared
# the overflow column at x 149 um, but the clk tree's ungated registers then
# spread over 85 ps at SS against 52, 771 hold cells served D pins against
# 165, setup at SS after routing fell from 32.0 to 20.7 ps, and the overflow
# after hold repair rose from 23 to 30 tracks.

# The input strip claims the logic that it shares with the output buffer
# first, so that no cone pulls a cell across the die
set region_order    {forward backward combine input output regs}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# The M8/M9 mesh pitch is scaled from ifec, which drew 40.8 mW on a core of
# 27,329 um2 and dropped 1.92% with a 21.6 um mesh. Scaling the pitch by the
# inverse square root of the power density ratio keeps the mesh drop near
# that figure. The derivative's first workload power figure, 60.0 mW at
# global route of its trial placement (about 63 mW once a clock tree is
# added), on the trial core of 37,750 um2 is 1.065 times the power density of
# ifec, which gives 21.6 / sqrt(1.065) = 20.93 um, 20.88 um on the 0.08 um M9
# tracks.
set power_estimate_mw    60.0
set reference_power_mw   40.8
set reference_core_area  27329.0
set reference_mesh_pitch 21.6

# -----------------------------------------------------------------------------
# Threshold voltage
# -----------------------------------------------------------------------------

# Chosen by stage of the ACS loop, not by slack, because the loop paths of an
# array are nearly alike and SLVT by slack would take every loop cell. State
# registers take SLVT, butterflies LVT, and compare and select cells SLVT in
# order of slack up to the target share, LVT beyond it. The rest stays RVT.
set vt_plan              1
set acs_arrays           {forward backward}
set acs_state_registers  {ARRAY.metric* ARRAY.valid*}
set acs_select_registers {ARRAY_branch.mask* ARRAY_branch.source_half*}
set acs_branch_registers {ARRAY_branch.*}
set vt_slvt_max          28.0
set vt_rvt_min           30.0
set vt_slvt_target       12.0

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# Hold repair at the clock tree put delay cells on D pins whose setup then
# missed by up to 48 ps once routed. It leaves paths with less setup slack
# than this alone, so that their short branches take the delay instead.
set hold_setup_guard 50.0

# Clock, repair and hold buffers join the region of the cells they serve
set adopt_new_cells  1

# Clock gates with at least this many registers behind them move up the tree
# while their latest register comes after the latest ungated one at SS, unless
# their earliest would come more than the limit, in ps, before the earliest
set gate_lift_limit  5.0
set gate_lift_branch 200

# Routed, the aclk registers came 38.5 ps (SS) and 15.6 ps (FF) after the clk
# registers that the placement estimate had balanced them with, because the
# estimate takes the large clk tree slower than routing. aclk therefore stops
# this far ahead of clk in the estimate, the mean of the two corners.
set aclk_lead        27.0

# The SRAM clocks tap the registers' leaf net itself, against two levels above
# it for ifec. Their offset windows' early side is the read hold without the
# SRAM's clock-to-output: tapped two levels up, three SRAMs came 17 to 28 ps
# too early at FF, and one level up the upper two still 1 to 2 ps too early.
set sram_clock_tap   1

# Hold repair after routing aims at 10 ps on the global-route estimate, and
# extraction then read 6.8 ps at the worst scan-enable pin at FF. The ECO
# repairs the extracted block to 12 ps wherever any hold slack is under 10 ps,
# the aim for the scan-enable pins.
set eco_hold_floor   10.0
set eco_hold_margin  12.0

# Slews keep Liberty's limit here
unset eco_max_slew

# Delay cells that the hold repair put on long wires to the SRAM pins broke
# the slew limit at 141 pins; each round repairs them, and its extraction can
# show a new one, so the ECO may take up to four rounds
set eco_rounds       4
