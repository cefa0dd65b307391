# =============================================================================
# ifec_fast.toml: sign-off configuration of the fast grade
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
def   = "$build/11_final.def"
gds   = "$build/11_final.gds"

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

# The bench define that names the wrapper taken out, so that the bench runs
# ifec itself and the wrapper goes unsimulated
[[fault]]
name    = "bench_without_wrapper"
build   = "python3 tests/faults/drop_bench_define.py build/ifec_fast/eco/design.json IFEC_DUT"
command = "make DESIGN=ifec_fast check-bench-top"
says    = "check_bench_top: FAIL"
needs   = ["build/ifec_fast/eco/design.json"]
release = true

# u_ifec.u_control.slot shifts from two flops up its chain, so one flop drops out
[[fault]]
name    = "scan_flop_skipped"
build   = "python3 tests/faults/skip_scan_flop.py build/ifec_fast/11_final.v u_ifec.u_control.slot"
command = "make DESIGN=ifec_fast check-scan-shift SCAN_NETLIST=build/ifec_fast/11_final.v"
says    = "1 scan chains are broken"
needs   = ["build/ifec_fast/11_final.v"]
release = true

# The reset input of the gate that feeds u_ifec.u_control.slot tied to another input
[[fault]]
name    = "slot_without_reset_netlist"
build   = "python3 tests/faults/drop_flop_reset.py build/ifec_fast/11_final.v u_ifec.u_control.slot u_ifec.reset_copy"
command = "make DESIGN=ifec_fast check-reset-netlist RESET_NETLIST=build/ifec_fast/11_final.v"
says    = "out_llr0 is unknown"
needs   = ["build/ifec_fast/11_final.v"]
release = true

# Every full adder, majority and AO32 cell swapped to SLVT, as a blanket timing fix would
[[fault]]
name    = "acs_cells_slvt"
build   = "python3 tests/faults/swap_to_slvt.py build/ifec_fast/11_final.v FA MAJ AO32"
command = "make DESIGN=ifec_fast check-vt-mix VT_MIX_INPUT=build/ifec_fast/11_final.v"
says    = "vt_mix: FAIL (SLVT"
needs   = ["build/ifec_fast/11_final.v"]
release = true

# The lower west SRAM turned by 180 degrees, so its pins face the die edge
[[fault]]
name    = "sram_turned"
build   = "python3 tests/faults/turn_macro.py build/ifec_fast/11_final.def u_ifec.u_store.u_bank0_low.u_macro S"
command = "make DESIGN=ifec_fast check-floorplan FLOORPLAN_DEF=build/ifec_fast/11_final.def"
says    = "R180, west column wants MY"
needs   = ["build/ifec_fast/11_final.def"]
release = true

# The clock pin of the lower west SRAM moved from its buffer to the clk port net
[[fault]]
name    = "sram_clock_on_port"
build   = "python3 tests/faults/move_def_pin.py build/ifec_fast/11_final.def u_ifec.u_store.u_bank0_low.u_macro clk clk"
command = "make DESIGN=ifec_fast check-clock-skew CLOCK_DEF=build/ifec_fast/11_final.def CLOCK_SPEF=build/ifec_fast/10_eco.spef"
says    = "sinks hang on the port clk"
needs   = ["build/ifec_fast/11_final.def", "build/ifec_fast/10_eco.spef"]
release = true

# One SRAM clock pin moved two buffers up its tree, onto an earlier branch
[[fault]]
name    = "sram_clock_on_early_branch"
build   = "python3 tests/faults/bypass_clock_buffer.py build/ifec_fast/11_final.def u_ifec.u_store.u_bank0_low.u_macro clk --levels 2"
command = "make DESIGN=ifec_fast check-clock-skew CLOCK_DEF=build/ifec_fast/11_final.def CLOCK_SPEF=build/ifec_fast/10_eco.spef"
says    = "clock offset of u_ifec.u_store.u_bank0_low.u_macro"
needs   = ["build/ifec_fast/11_final.def", "build/ifec_fast/10_eco.spef"]
release = true

# One stream input pin of the abstract moved by a track, off ifec's place
[[fault]]
name    = "abstract_pin_moved"
build   = "python3 tests/faults/move_lef_pin.py build/ifec_fast/views/ifec_fast.lef in_valid 0.054"
command = "make DESIGN=ifec_fast check-abstract"
says    = "pin in_valid M4 RECT"
needs   = ["build/ifec_fast/views/ifec_fast.lef", "build/ifec/views/ifec.lef"]
release = true

# An LVT spare of the backward array swapped to RVT
[[fault]]
name    = "array_spare_rvt"
build   = "python3 tests/faults/swap_cell_flavour.py build/ifec_fast/11_final.def spare_g23_xor2 R"
command = "make DESIGN=ifec_fast check-spares SPARES_DEF=build/ifec_fast/11_final.def"
says    = "spare_g23_xor2 is RVT in backward, where the plan is LVT"
needs   = ["build/ifec_fast/11_final.def"]
release = true
