// ============================================================================
// ifec_reset_seen.sv: first-reset flag for assertions
// ============================================================================

module ifec_reset_seen (
  input  logic clk,
  input  logic reset_copy,
  output logic reset_seen
);

  // A random start can hold reset_copy high before any reset has acted, so
  // assertions stay disabled until it has been sampled low once. Instantiate
  // the module only inside the simulation guard of the assertions, because
  // the flag relies on its initial value.
  bit seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      seen <= 1'b1;
    end
  end

  assign reset_seen = seen;

endmodule
