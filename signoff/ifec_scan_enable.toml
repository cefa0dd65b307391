# =============================================================================
# ifec_scan_enable.toml: sign-off of the scan enable ECO, release 1.1
# =============================================================================

# The leakage-recovered database (13_leakage) with one delay cell where the
# scan enable tree starts, signed off with the shift constraints that time
# the scan enable (constraints/shift_se.sdc)

include = "signoff/ifec.limits.toml"
design  = "design.json"

# aclk is clk divided by 2 outside the block, with coinciding rising edges
related_clocks = [["clk", "aclk"]]

[vars]
build = "build/ifec"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

[files]
synth = "$build/1_synth.v"
def   = "$build/15_scan_enable.def"
gds   = "$build/15_scan_enable.gds"

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/model/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The repair adds at most one delay cell between the scan_en port and the
# loads of its net, on sites that fill cells held, and routes those two nets
# again. No other cell moves or changes, and the wires and vias from V5 up
# stay as they were. The netlist and the cells of each place (base_layers)
# change by that cell, so neither is kept. Where the hold margin is met
# already the stage leaves 13_leakage as it is, which sign-off cannot take as
# its own start, so the start is the routed block before the leakage swaps,
# which change no place and no wire.
[frozen]
start  = "$build/11_final.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_se.sdc"]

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

# Timed against clk with the stream budgets of their edge neighbours, as in
# the sign-off of the signed-off database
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
workload = "test=workload,seed=1"

# -----------------------------------------------------------------------------
# Leakage target
# -----------------------------------------------------------------------------

# Leakage at TT 25 C of the leakage-recovered database was 0.528 mW (R08),
# of which the four SRAMs take 0.516 mW; the goal is tightened from 0.535 to
# that figure with the delay cell's share
[[goal]]
figure = "leakage_power_mw"
max    = 0.529

# -----------------------------------------------------------------------------
# Scan enable target
# -----------------------------------------------------------------------------

# Scan enable setup and hold met at SS and FF in shift. The shift mode holds
# no case analysis on scan_en here, so these figures include every SE pin.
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
build   = "python3 tests/faults/swap_to_slvt.py build/ifec/15_scan_enable.v FA MAJ AO32"
command = "make check-vt-mix VT_MIX_INPUT=build/ifec/15_scan_enable.v"
says    = "vt_mix: FAIL (SLVT"
needs   = ["build/ifec/15_scan_enable.v"]
release = true

# A wire-wide obstruction over the reserved M7 track nearest the middle
[[fault]]
name    = "reserved_track_obstructed"
build   = "python3 tests/faults/block_reserved_track.py build/ifec/views/ifec.lef build/ifec/15_scan_enable.def"
command = "make check-lef HANDOFF_LEF=build/ifec/views/ifec.lef LEF_DEF=build/ifec/15_scan_enable.def"
says    = "check_lef: FAIL reserved track"
needs   = ["build/ifec/views/ifec.lef", "build/ifec/15_scan_enable.def"]
release = true

# One SRAM clock pin moved two buffers up its tree, onto an earlier branch.
# On the spared base a move of one buffer, onto the leaf net above the
# SRAM's own buffer, left the pin 8 ps earlier and inside its window.
[[fault]]
name    = "sram_clock_on_early_branch"
build   = "python3 tests/faults/bypass_clock_buffer.py build/ifec/15_scan_enable.def u_store.u_bank0_low.u_macro clk --levels 2"
command = "make check-clock-skew CLOCK_DEF=build/ifec/15_scan_enable.def CLOCK_SPEF=build/ifec/15_scan_enable.spef"
says    = "clock offset of u_store.u_bank0_low.u_macro"
needs   = ["build/ifec/15_scan_enable.def", "build/ifec/15_scan_enable.spef"]
release = true

# An LVT spare of the backward array swapped to RVT, a flavour that no
# metal-only ECO could restore
[[fault]]
name    = "array_spare_rvt"
build   = "python3 tests/faults/swap_cell_flavour.py build/ifec/15_scan_enable.def spare_g23_xor2 R"
command = "make check-spares SPARES_DEF=build/ifec/15_scan_enable.def"
says    = "spare_g23_xor2 is RVT in backward, where the plan is LVT"
needs   = ["build/ifec/15_scan_enable.def"]
release = true
