# =============================================================================
# ifec_fast.limits.toml: specification limits for the fast grade
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 104000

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
period_ns      = 1.0541
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 2.1082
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
max    = 62

[[goal]]
figure = "bench_max_latency_cycles"
max    = 71

# -----------------------------------------------------------------------------
# Outline of ifec, whose place the fast grade takes in the slice array
# -----------------------------------------------------------------------------

# Die 189.702 x 151.740 um, as ifec; the outline never grows
[[goal]]
figure = "die_area_um2"
max    = 28786
