# =============================================================================
# ifec_fast_func.sdc: functional mode constraints of ifec_fast
# =============================================================================

# Times in ps, loads in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 1054.1 -waveform {0 527.05} [get_ports clk]
create_clock -name aclk -period 2108.2 -waveform {0 1054.1} [get_ports aclk]

set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The clk and aclk pins may arrive up to 20 ps apart at chip level, so every
# crossing gets that skew on top of the 36 ps and 8 ps of its own clocks.
set_clock_uncertainty -from clk  -to aclk -setup 56
set_clock_uncertainty -from clk  -to aclk -hold  28
set_clock_uncertainty -from aclk -to clk  -setup 56
set_clock_uncertainty -from aclk -to clk  -hold  28

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical timing view. Its arcs take the kit's own SS to
# TT (late) and FF to TT (early) ratios of SDFHx1's clock to QN, 1.48 and
# 0.71 at a 40 ps clock slew and 2.88 fF, with the 5% of every other cell on
# top, because a read path at the fast clock cannot carry the difference
# between a 10% derate and a macro that slows like the kit's flip-flops.
set_timing_derate -early 0.67 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.56 -cell_delay [get_lib_cells */fakeram7_64x256]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival aclk]

# West, demapper stream
set_input_delay  {*}$core_clock -max 480  [get_ports {in_* rst_n}]
set_input_delay  {*}$core_clock -min 0    [get_ports {in_* rst_n}]

# East, RS decoder stream
set_output_delay {*}$core_clock -max 540  [get_ports out_*]
set_output_delay {*}$core_clock -min 0    [get_ports out_*]

# North, AXI4-Lite
set axi_inputs  [get_ports -filter "direction == input"  {axi_* aresetn}]
set axi_outputs [get_ports -filter "direction == output" {axi_*}]
set_input_delay  {*}$axi_clock  -max 1300 $axi_inputs
set_input_delay  {*}$axi_clock  -min 0    $axi_inputs
set_output_delay {*}$axi_clock  -max 1300 $axi_outputs
set_output_delay {*}$axi_clock  -min 0    $axi_outputs

# South, scan. These ports have no functional budget of their own, so they
# take those of the stream ports and stay timed in this mode too.
set_input_delay  {*}$core_clock -max 480  [get_ports {scan_en scan_in}]
set_input_delay  {*}$core_clock -min 0    [get_ports {scan_en scan_in}]
set_output_delay {*}$core_clock -max 540  [get_ports scan_out]
set_output_delay {*}$core_clock -min 0    [get_ports scan_out]
