# =============================================================================
# ifec64.limits.toml: specification limits for the 64-unit derivative
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 174000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram7_64x256 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# -----------------------------------------------------------------------------
# Clocks by mode
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.2048
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 2.4096
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.036]

# -----------------------------------------------------------------------------
# Port budgets by interface
# -----------------------------------------------------------------------------

[[timing.port]]
name     = ["in_*", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 0.54]

[[timing.port]]
name      = ["axi_*", "aresetn"]
modes     = ["func"]
input_ns  = [0.0, 1.3]
output_ns = [0.0, 1.3]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Throughput and latency from the testbench workload
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_codeword_cycles"
max    = 31

[[goal]]
figure = "bench_max_latency_cycles"
max    = 71

# -----------------------------------------------------------------------------
# Outline, fixed at RTL freeze from 46% starting utilization, 1.25:1
# -----------------------------------------------------------------------------

# Die 222.426 x 177.930 um; the outline never grows
[[goal]]
figure = "die_area_um2"
max    = 39577
