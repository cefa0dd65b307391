# =============================================================================
# ifec.toml: sign-off configuration of the decoder slice
# =============================================================================

include = "signoff/ifec.limits.toml"
design  = "design.json"

# aclk is clk divided by 2 outside the block, with coinciding rising edges
related_clocks = [["clk", "aclk"]]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

[files]
synth = "build/ifec/1_synth.v"
def   = "build/ifec/11_final.def"
gds   = "build/ifec/11_final.gds"

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/model/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after the first global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
