// ============================================================================
// ifec_acs_array.sv: ACS units, butterflies, 64 state metrics
// ============================================================================

module ifec_acs_array #(
  parameter int ACS_UNITS  = 32,
  parameter bit CANDIDATES = 1'b0
) (
  input  logic                          clk,
  input  logic                          reset_copy,
  input  logic                          scan_en,
  input  logic                          init,
  input  logic                          first_cycle,
  input  logic                          second_cycle,
  input  logic [3:0]                    llr0,
  input  logic [3:0]                    llr1,
  input  logic [4:0]                    llr_sum,
  input  logic [4:0]                    llr_difference,
  input  logic [2:0][4:0]               mask,
  input  logic [2:0]                    source_half,
  output logic [63:0][6:0]              metric,
  output logic [ACS_UNITS-1:0][3:0][6:0] best_metric,
  output logic [ACS_UNITS-1:0][3:0]      best_valid,
  output logic [6:0]                    base_metric
);

  localparam int LANES = ACS_UNITS / 32;

  logic [63:0] valid;
  logic        update;

  assign update = (ACS_UNITS == 32) ? second_cycle : first_cycle;

  // --------------------------------------------------------------------------
  // Lanes of 32 units
  // --------------------------------------------------------------------------

  // Unit p of lane l works on state p + 32h, where h is the half in work
  // (second_cycle at 32 units, l at 64). A butterfly source at position p
  // sends state p + 32(h xor mask bit 5).
  logic [LANES-1:0][31:0][6:0]      unit_metric;
  logic [LANES-1:0][31:0]           unit_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][31:0][3:0][6:0] unit_best_metric;
  logic [LANES-1:0][31:0][3:0]      unit_best_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic                       half;
    logic [2:0]                 send_high;
    logic [31:0][7:0]           own;
    logic [2:0][31:0][7:0]      source;
    logic [2:0][31:0][7:0]      target;

    assign half      = (ACS_UNITS == 32) ? second_cycle : (lane == 1);
    assign send_high = (ACS_UNITS == 32) ? source_half : source_half ^ {3{lane == 1}};

    for (genvar position = 0; position < 32; position++) begin : g_source
      assign own[position] = half ? {valid[position+32], metric[position+32]}
                                  : {valid[position],    metric[position]};
      for (genvar butterfly = 0; butterfly < 3; butterfly++) begin : g_butterfly
        assign source[butterfly][position] = send_high[butterfly]
                                           ? {valid[position+32], metric[position+32]}
                                           : {valid[position],    metric[position]};
      end
    end

    for (genvar butterfly = 0; butterfly < 3; butterfly++) begin : g_permutation
      ifec_permutation #(
        .WIDTH (8)
      ) u_permutation (
        .mask   (mask[butterfly]),
        .source (source[butterfly]),
        .target (target[butterfly])
      );
    end

    for (genvar position = 0; position < 32; position++) begin : g_unit
      ifec_acs_unit u_unit (
        .metric         ({target[2][position][6:0], target[1][position][6:0],
                          target[0][position][6:0], own[position][6:0]}),
        .valid          ({target[2][position][7], target[1][position][7],
                          target[0][position][7], own[position][7]}),
        .llr0           (llr0),
        .llr1           (llr1),
        .llr_sum        (llr_sum),
        .llr_difference (llr_difference),
        .new_metric     (unit_metric[lane][position]),
        .new_valid      (unit_valid[lane][position]),
        .best_metric    (unit_best_metric[lane][position]),
        .best_valid     (unit_best_valid[lane][position])
      );
    end

  end

  // --------------------------------------------------------------------------
  // Next state metrics
  // --------------------------------------------------------------------------

  logic [63:0][6:0] computed_metric;
  logic [63:0]      computed_valid;

  if (ACS_UNITS == 32) begin : g_hold

    logic             hold_clk;
    logic [31:0][6:0] held_metric;
    logic [31:0]      held_valid;

    ifec_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (first_cycle | ~reset_copy),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    // The low half waits here for one cycle, so both halves read the same
    // old metrics and update together.
    always_ff @(posedge hold_clk) begin
      held_metric <= unit_metric[0];
      held_valid  <= unit_valid[0];
    end

    assign computed_metric = {unit_metric[0], held_metric};
    assign computed_valid  = {unit_valid[0],  held_valid};

  end else begin : g_direct

    assign computed_metric = unit_metric;
    assign computed_valid  = unit_valid;

  end

  // --------------------------------------------------------------------------
  // State metrics
  // --------------------------------------------------------------------------

  logic metric_clk;

  ifec_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (update | init | ~reset_copy),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  // Only the flags and the metric of state 0 take the start value, because
  // the values of invalid states never win.
  always_ff @(posedge metric_clk) begin
    metric[63:1] <= computed_metric[63:1];
    metric[0]    <= init ? 7'd0 : computed_metric[0];
    valid        <= init ? 64'd1 : computed_valid;
  end

  // --------------------------------------------------------------------------
  // Best sums for the combine
  // --------------------------------------------------------------------------

  if (CANDIDATES) begin : g_candidates

    logic candidate_clk;

    ifec_clock_gate u_candidate_gate (
      .clk       (clk),
      .enable    (first_cycle | second_cycle | ~reset_copy),
      .scan_en   (scan_en),
      .gated_clk (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      best_metric <= unit_best_metric;
      best_valid  <= unit_best_valid;
      base_metric <= metric[0];
    end

  end else begin : g_no_candidates

    assign best_metric = '0;
    assign best_valid  = '0;
    assign base_metric = '0;

  end

endmodule
