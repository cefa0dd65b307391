// ============================================================================
// ifec_permutation.sv: five-stage XOR butterfly over 32 positions
// ============================================================================

// target[p] = source[p xor mask]
module ifec_permutation #(
  parameter int WIDTH = 8
) (
  input  logic [4:0]             mask,
  input  logic [31:0][WIDTH-1:0] source,
  output logic [31:0][WIDTH-1:0] target
);

  logic [5:0][31:0][WIDTH-1:0] stage;

  assign stage[0] = source;

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar position = 0; position < 32; position++) begin : g_position
      assign stage[level+1][position] = mask[level] ? stage[level][position ^ (1 << level)]
                                                    : stage[level][position];
    end
  end

  assign target = stage[5];

endmodule
