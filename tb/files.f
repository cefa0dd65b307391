// =============================================================================
// files.f: testbench sources of ifec and ifec64
// =============================================================================

// Define IFEC_ACS_UNITS as 32 (ifec) or 64 (ifec64) with these sources.
tb/ifec_ref_model.sv
tb/ifec_tb.sv
