# =============================================================================
# vt_classes.tcl: ACS loop classes and flavours of a database
# =============================================================================

# The level's settings name the arrays and their registers. A level without
# a Vt plan by stage (ifec) takes the fast grade's register patterns, so
# that both are counted alike.
source flow/common.tcl

if {![info exists acs_arrays]} {
    set acs_arrays           {forward backward}
    set acs_state_registers  {ARRAY.metric* ARRAY.valid* ARRAY.g_hold.held_metric* ARRAY.g_hold.held_valid*}
    set acs_select_registers {ARRAY_branch.mask* ARRAY_branch.source_half*}
    set acs_branch_registers {ARRAY_branch.*}
}

read_db $::env(VT_CLASS_DB)
source flow/vt_plan.tcl
vt_plan_count $::env(VT_CLASS_REPORT)
