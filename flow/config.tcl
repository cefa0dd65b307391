# =============================================================================
# config.tcl: layout settings by stage
# =============================================================================

set design        ifec
set build         $::env(BUILD)
set platform      $::env(FLOW_HOME)/platforms/asap7
set netlist       $build/1_synth.v
set sdc_file      constraints/func.sdc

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

set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set utilization   0.46
set aspect        1.25
set core_margin   2.16
set site          asap7sc7p5t

set sram_master   fakeram7_64x256
set sram_channel  20.0
set sram_halo     2.16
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

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width      0.018
set m5_width        0.12
set m5_pitch        5.376
set m6_width        0.288
set m6_pitch        5.4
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
