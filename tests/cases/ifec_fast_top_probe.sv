// =============================================================================
// ifec_fast_top_probe.sv: names the wrapper that the bench simulates
// =============================================================================

module ifec_fast_top_probe ();

  initial $display("bench_top: ifec_fast at %m");

endmodule

bind ifec_fast ifec_fast_top_probe top_probe ();
