// =============================================================================
// ifec_fast.f: synthesis sources of ifec_fast in dependency order
// =============================================================================

rtl/ifec_clock_gate.sv
rtl/ifec_reset_seen.sv
rtl/ifec_sram_64x256.sv
rtl/ifec_permutation.sv
rtl/ifec_acs_unit.sv
rtl/ifec_acs_array.sv
rtl/ifec_branch_metric.sv
rtl/ifec_input_buffer.sv
rtl/ifec_metric_store.sv
rtl/ifec_combine.sv
rtl/ifec_output_buffer.sv
rtl/ifec_regs.sv
rtl/ifec_control.sv
rtl/ifec.sv
rtl/ifec_fast.sv
