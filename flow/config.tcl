# =============================================================================
# config.tcl: layout settings by stage
# =============================================================================

set design        ifec
set build         $::env(BUILD)
set platform      $::env(FLOW_HOME)/platforms/asap7
set netlist       $build/1_synth.v
set sdc_file      constraints/func.sdc

# The stages from the clock tree on time the scan enable tree too
set tree_sdc_file constraints/ifec_layout.sdc

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

set tech_lef      $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_64x256.lef]

set slow_libs     {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform/lib/NLDM/fakeram7_64x256.lib

# The SRAM has a typical view only, so both corners read that one
set fast_libs     [string map {_SS_ _FF_} $slow_libs]
set corners       {ss ff}

set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline frozen with the RTL: a die 1.25 times as wide as tall, whose core
# the scan-inserted netlist (6,336.2 um2 of cells) and the SRAMs (6,224.4 um2)
# fill to 46%, rounded to whole rows and sites
set utilization   0.46
set aspect        1.25
set core_margin   2.16
set die_width     189.702
set die_height    151.740
set site          asap7sc7p5t

set sram_master   fakeram7_64x256
set sram_channel  26.0
set sram_halo     2.16

# Abutted macros put the upper one's lowest M4 pin 48 nm from the lower one's
# obstruction, which breaks M4 spacing, so the columns are split by this gap
set sram_gap      0.864
set sram_grid     0.432

set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  20

# Region members by instance name, as synthesis flattens them
set region_input    {u_input* u_branch* u_control*}
set region_forward  {u_forward.*}
set region_backward {u_backward.*}
set region_combine  {u_combine.*}
set region_output   {u_output.*}
set region_regs     {u_regs.*}
set region_density  0.62
set array_side_min  50.0
set strip_width     6.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pins at the places of release 2.1's abstract, which chip integration holds.
# A netlist-driven placement moves them along their edges when the netlist
# changes.
set pin_placement   flow/pins.tcl
set pin_layer_hor   M4
set pin_layer_ver   M5
set pins_west       {clk rst_n in_*}
set pins_east       {out_*}
set pins_north      {aclk aresetn axi_*}
set pins_south      {scan_*}

# -----------------------------------------------------------------------------
# Routing layers and the M7 reservation
# -----------------------------------------------------------------------------

set signal_bottom   M2
set signal_top      M7
set clock_bottom    M4
set reserved_layer  M7
set reserved_every  3
set grt_adjustment  0.25

# M6 is the only horizontal layer over the SRAM columns, so it carries the
# forward write data across the west column and needs no pin-access reserve
set grt_adjustment_m6 0.10

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width      0.018
set m5_width        0.12
set m5_pitch        5.376
set m6_width        0.288
set m6_pitch        5.4
set m7_strap_width  0.032
set mesh_width      1.6
set mesh_pitch      21.6
set m8_resistance   8.4e-3
set m9_resistance   8.9e-3

# -----------------------------------------------------------------------------
# Placement and timing
# -----------------------------------------------------------------------------

set place_density   0.60
set setup_margin    0.0

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

set max_utilization 0.56
set scan_chains     16

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_layer     M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# A limit at SS, which leaves the clock pins near 40 ps at TT
set clock_max_slew  50.0

set sram_clock_pin  clk
set sram_clock_tap  3
set sram_buffer     BUFx12f_ASAP7_75t_L
set delay_buffer    BUFx4_ASAP7_75t_L
set balance_limit   16
set hold_margin     10.0
set hold_cells      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Options of the tree builder that OpenROAD lacks come from the make include
set cts_args        [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set route_iterations 64

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

set eco_rounds      2

# Sign-off read 7.9 ps of hold at FF on the release 1.1 layout, whose stages
# stopped repairing at 0 ps. The extracted block is repaired to 14 ps wherever
# any hold slack is under 12 ps, for 10 ps or more in sign-off.
set eco_hold_floor  12.0
set eco_hold_margin 14.0

# The hold cells of that repair loaded the scan enable tree's buffers in the
# combine to 328 ps of slew at SS in sign-off, over the 320 ps limit, where
# the stage read them under it. Slews are repaired to 300 ps here.
set eco_max_slew    300.0

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Instances of the spare stage (flow/6_spares.tcl) carry this prefix. A level
# has them where its make settings run that stage, and every stage that walks
# all instances (Vt plan, leakage recovery, hold repair) leaves them alone.
set spare_prefix    spare_

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

set fill_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                     FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
