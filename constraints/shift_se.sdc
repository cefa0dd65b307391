# =============================================================================
# shift_se.sdc: scan shift mode constraints of ifec, scan enable timed
# =============================================================================

# Release 1.1 shift constraints. They differ from shift.sdc only in the Mode
# section: the scan enable is an input on the shift clocks like every other
# port of this mode, so its setup and hold into every SE pin are timed, and
# so are the capture paths, at the 10 ns shift period.

# Times in ps, loads in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]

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

# The SRAM has only a typical timing view, so it takes 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# No case analysis: scan_en changes between the last shift and the capture
# pulse while the clocks run, and takes the port budget below like the others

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

# West, east and south on clk
set core_inputs  [get_ports {in_* rst_n scan_en scan_in}]
set core_outputs [get_ports {out_* scan_out}]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# North, AXI4-Lite on aclk
set axi_inputs  [get_ports -filter "direction == input"  {axi_* aresetn}]
set axi_outputs [get_ports -filter "direction == output" {axi_*}]
set_input_delay  {*}$axi_clock  -max 4000 $axi_inputs
set_input_delay  {*}$axi_clock  -min 0    $axi_inputs
set_output_delay {*}$axi_clock  -max 4000 $axi_outputs
set_output_delay {*}$axi_clock  -min 0    $axi_outputs
