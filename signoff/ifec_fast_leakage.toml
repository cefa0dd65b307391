# =============================================================================
# ifec_fast_leakage.toml: sign-off of the fast grade's leakage recovery
# =============================================================================

include = "signoff/ifec_fast.limits.toml"
design  = "$build/eco/design.json"

# aclk is clk divided by 2 outside the block, with coinciding rising edges
related_clocks = [["clk", "aclk"]]

# The design description is the one that make builds for the patched copy of
# the sources (make DESIGN=ifec_fast eco-src), with release 2.1's function
[vars]
build = "build/ifec_fast"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

[files]
synth = "$build/1_synth.v"
def   = "$build/13_leakage.def"
gds   = "$build/13_leakage.gds"

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/model/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The swaps change masters only, between flavours that share footprints and
# pins, so no cell moves and no wire is touched
[frozen]
start  = "$build/11_final.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ifec_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ifec_fast_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after the first global placement"

# -----------------------------------------------------------------------------
# Scan ports in functional mode
# -----------------------------------------------------------------------------

# The specification budgets the scan ports only in shift mode. In func they
# stay timed against clk with the stream budgets of their edge neighbours, so
# that no endpoint is left unconstrained
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.54]

# -----------------------------------------------------------------------------
# Netlist structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
    "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]",
    "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
    "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
    "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
    "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
    "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]",
    "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]",
    "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "registers are word aligned and at most five bits wide, and only the strobe of byte 0 matters"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1,period_ns=1.0541"

# -----------------------------------------------------------------------------
# Scan enable target
# -----------------------------------------------------------------------------

# Scan enable setup and hold met at SS and FF in shift, every SE pin timed
[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_shift_FF_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Every full adder, majority and AO32 cell swapped to SLVT, as a blanket timing fix would
[[fault]]
name    = "acs_cells_slvt"
build   = "python3 tests/faults/swap_to_slvt.py build/ifec_fast/13_leakage.v FA MAJ AO32"
command = "make DESIGN=ifec_fast check-vt-mix VT_MIX_INPUT=build/ifec_fast/13_leakage.v"
says    = "vt_mix: FAIL (SLVT"
needs   = ["build/ifec_fast/13_leakage.v"]
release = true

# A wire-wide obstruction over the reserved M7 track nearest the middle
[[fault]]
name    = "reserved_track_obstructed"
build   = "python3 tests/faults/block_reserved_track.py build/ifec_fast/views/ifec_fast.lef build/ifec_fast/13_leakage.def"
command = "make DESIGN=ifec_fast check-lef HANDOFF_LEF=build/ifec_fast/views/ifec_fast.lef LEF_DEF=build/ifec_fast/13_leakage.def"
says    = "check_lef: FAIL reserved track"
needs   = ["build/ifec_fast/views/ifec_fast.lef", "build/ifec_fast/13_leakage.def"]
release = true

# One stream input pin of the hand-off abstract moved by a track, off ifec's place
[[fault]]
name    = "abstract_pin_moved"
build   = "python3 tests/faults/move_lef_pin.py build/ifec_fast/views/ifec_fast.lef in_valid 0.054"
command = "make DESIGN=ifec_fast check-abstract"
says    = "pin in_valid M4 RECT"
needs   = ["build/ifec_fast/views/ifec_fast.lef", "build/ifec/views/ifec.lef"]
release = true
