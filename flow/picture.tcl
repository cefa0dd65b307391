# =============================================================================
# picture.tcl: small PNG of the placed block
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# Cells, macros and regions without the metal
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Regions true}

save_image -width 600 {*}$options $::env(PNG)
