// =============================================================================
// files.f: testbench sources of ifec
// =============================================================================

tb/ifec_ref_model.sv
tb/ifec_tb.sv
