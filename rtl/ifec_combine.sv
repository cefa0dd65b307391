// ============================================================================
// ifec_combine.sv: transition sums, max trees and LLR difference
// ============================================================================

module ifec_combine #(
  parameter int ACS_UNITS = 32
) (
  input  logic                           clk,
  input  logic                           reset_copy,

  input  logic [ACS_UNITS-1:0][3:0][6:0] best_metric,
  input  logic [ACS_UNITS-1:0][3:0]      best_valid,
  input  logic [6:0]                     base_metric,
  input  logic [ACS_UNITS-1:0][6:0]      forward_metric,

  input  logic                           section_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           section_high,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           section_first,
  input  logic                           section_last,
  input  logic                           section_slot,
  input  logic [1:0]                     section_sign,

  output logic                           load_valid,
  output logic                           load_high,
  output logic                           load_bypass,
  output logic                           load_bank,

  output logic                           llr_valid,
  output logic                           llr_last,
  output logic                           llr_slot,
  output logic [1:0]                     llr_sign,
  output logic [5:0]                     llr0,
  output logic [5:0]                     llr1
);

  // Groups of the best sums and of the trees: b0 = 0, b0 = 1, b1 = 0, b1 = 1.
  localparam int GROUPS = 4;

  function automatic logic [7:0] larger(logic signed [7:0] left, logic signed [7:0] right);
    return (left >= right) ? left : right;
  endfunction

  // The largest of four from six comparisons side by side: two max levels
  // for the delay of about one comparison and two mux levels. Only the
  // 64-unit stage 3 uses it, where three levels in a row did not fit a cycle.
  function automatic logic [7:0] largest4(logic signed [7:0] a, logic signed [7:0] b,
                                          logic signed [7:0] c, logic signed [7:0] d);
    logic a_b, c_d, a_c, a_d, b_c, b_d, pair_ab;
    a_b = a >= b;
    c_d = c >= d;
    a_c = a >= c;
    a_d = a >= d;
    b_c = b >= c;
    b_d = b >= d;
    // The larger of a and b is at least the larger of c and d
    pair_ab = a_b ? (c_d ? a_c : a_d) : (c_d ? b_c : b_d);
    return pair_ab ? (a_b ? a : b) : (c_d ? c : d);
  endfunction

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------

  // Stage 0 lines up with the best sums of the backward array, stage 5 with
  // the LLRs. At 32 units every stage but the last carries both halves.
  logic [4:0]      tag_valid;
  logic [5:0]      tag_last;
  logic [5:0]      tag_slot;
  logic [5:0][1:0] tag_sign;
  logic            tag_first;

  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:0], section_valid};
    end
    tag_last  <= {tag_last[4:0], section_last};
    tag_slot  <= {tag_slot[4:0], section_slot};
    tag_sign  <= {tag_sign[4:0], section_sign};
    tag_first <= section_first;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] tag_high;
  /* verilator lint_on UNUSEDSIGNAL */

  if (ACS_UNITS == 32) begin : g_tag_high
    always_ff @(posedge clk) begin
      tag_high <= {tag_high[3:0], section_high};
    end
  end else begin : g_tag_full
    assign tag_high = '0;
  end

  assign load_valid  = tag_valid[0];
  assign load_high   = tag_high[0];
  assign load_bypass = tag_first;
  assign load_bank   = tag_slot[0];

  // --------------------------------------------------------------------------
  // Stage 1: rebase on backward state 0
  // --------------------------------------------------------------------------

  logic [ACS_UNITS-1:0][GROUPS-1:0][6:0] rebased;
  logic [ACS_UNITS-1:0][GROUPS-1:0]      rebased_valid;

  always_ff @(posedge clk) begin
    for (int state = 0; state < ACS_UNITS; state++) begin
      for (int group = 0; group < GROUPS; group++) begin
        rebased[state][group] <= best_metric[state][group] - base_metric;
      end
    end
    rebased_valid <= best_valid;
  end

  // --------------------------------------------------------------------------
  // Stage 2: transition sums, first max level
  // --------------------------------------------------------------------------

  // A sum without a valid backward end state is forced to -128, below every
  // valid sum (at least -98). At 64 units the forward metrics come from the
  // read register in the SRAM channel, a long wire away, so stage 2 holds the
  // sums alone and its max level moves to stage 3.
  localparam int STAGE2_WIDTH = (ACS_UNITS == 32) ? ACS_UNITS / 2 : ACS_UNITS;

  logic [ACS_UNITS-1:0][GROUPS-1:0][7:0]    transition;
  logic [STAGE2_WIDTH-1:0][GROUPS-1:0][7:0] stage2;

  always_comb begin
    for (int state = 0; state < ACS_UNITS; state++) begin
      for (int group = 0; group < GROUPS; group++) begin
        transition[state][group] = rebased_valid[state][group]
                                 ? {forward_metric[state][6], forward_metric[state]}
                                   + {rebased[state][group][6], rebased[state][group]}
                                 : 8'h80;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: two max levels, three at 64 units (the first two side by side)
  // --------------------------------------------------------------------------

  logic [ACS_UNITS/8-1:0][GROUPS-1:0][7:0] stage3;

  if (ACS_UNITS == 32) begin : g_pair_max

    always_ff @(posedge clk) begin
      for (int pair = 0; pair < ACS_UNITS / 2; pair++) begin
        for (int group = 0; group < GROUPS; group++) begin
          stage2[pair][group] <= larger(transition[2*pair][group], transition[2*pair+1][group]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int quad = 0; quad < ACS_UNITS / 8; quad++) begin
        for (int group = 0; group < GROUPS; group++) begin
          stage3[quad][group] <= larger(larger(stage2[4*quad][group],   stage2[4*quad+1][group]),
                                        larger(stage2[4*quad+2][group], stage2[4*quad+3][group]));
        end
      end
    end

  end else begin : g_sums

    always_ff @(posedge clk) begin
      stage2 <= transition;
    end

    always_ff @(posedge clk) begin
      for (int octet = 0; octet < ACS_UNITS / 8; octet++) begin
        for (int group = 0; group < GROUPS; group++) begin
          stage3[octet][group] <= larger(largest4(stage2[8*octet][group],   stage2[8*octet+1][group],
                                                  stage2[8*octet+2][group], stage2[8*octet+3][group]),
                                         largest4(stage2[8*octet+4][group], stage2[8*octet+5][group],
                                                  stage2[8*octet+6][group], stage2[8*octet+7][group]));
        end
      end
    end

  end

  // --------------------------------------------------------------------------
  // Stage 4: two max levels
  // --------------------------------------------------------------------------

  logic [ACS_UNITS/32-1:0][GROUPS-1:0][7:0] stage4;

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < ACS_UNITS / 32; quad++) begin
      for (int group = 0; group < GROUPS; group++) begin
        stage4[quad][group] <= larger(larger(stage3[4*quad][group],   stage3[4*quad+1][group]),
                                      larger(stage3[4*quad+2][group], stage3[4*quad+3][group]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: last max level, difference
  // --------------------------------------------------------------------------

  // At 32 units the low half's maxima wait one cycle for the high half's.
  logic [GROUPS-1:0][7:0] best;

  if (ACS_UNITS == 32) begin : g_half_merge

    logic [GROUPS-1:0][7:0] held;

    always_ff @(posedge clk) begin
      if (tag_valid[4] & ~tag_high[4]) begin
        held <= stage4[0];
      end
    end

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        best[group] = larger(stage4[0][group], held[group]);
      end
    end

  end else begin : g_full_merge

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        best[group] = larger(stage4[0][group], stage4[1][group]);
      end
    end

  end

  // Every LLR lies within +-21, so six bits of the difference are exact.
  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= tag_valid[4] & (tag_high[4] | (ACS_UNITS != 32));
    end
    llr0 <= best[0][5:0] - best[1][5:0];
    llr1 <= best[2][5:0] - best[3][5:0];
  end

  assign llr_last = tag_last[5];
  assign llr_slot = tag_slot[5];
  assign llr_sign = tag_sign[5];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Armed after the first reset
  logic reset_seen;

  ifec_reset_seen u_reset_seen (.clk, .reset_copy, .reset_seen);

  for (genvar group = 0; group < GROUPS; group++) begin : g_check
    a_valid_winner: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
      tag_valid[4] & (tag_high[4] | (ACS_UNITS != 32)) |-> $signed(best[group]) >= -98);
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_range
    a_llr_range: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
      tag_valid[4] & (tag_high[4] | (ACS_UNITS != 32)) |->
      $signed(best[2*bit_index]) <= $signed(best[2*bit_index+1]) + 21 &&
      $signed(best[2*bit_index+1]) <= $signed(best[2*bit_index]) + 21);
  end
`endif

endmodule
