// ============================================================================
// ifec_acs_unit.sv: one state update, compare ahead of select
// ============================================================================

// Candidate i carries bits b0 = i[0] and b1 = i[1] and comes from state
// s xor b0.m0 xor b1.m1. Its sum is metric[i] + g with g = -b0.L0 - b1.L1.
module ifec_acs_unit (
  input  logic [3:0][6:0] metric,
  input  logic [3:0]      valid,
  input  logic [3:0]      llr0,
  input  logic [3:0]      llr1,
  input  logic [4:0]      llr_sum,
  input  logic [4:0]      llr_difference,
  output logic [6:0]      new_metric,
  output logic            new_valid,
  output logic [3:0][6:0] best_metric,
  output logic [3:0]      best_valid
);

  // --------------------------------------------------------------------------
  // Candidate sums
  // --------------------------------------------------------------------------

  logic [6:0] llr0_wide;
  logic [6:0] llr1_wide;
  logic [6:0] sum_wide;
  logic [6:0] difference_wide;
  logic [3:0][6:0] candidate;

  assign llr0_wide       = {{3{llr0[3]}}, llr0};
  assign llr1_wide       = {{3{llr1[3]}}, llr1};
  assign sum_wide        = {{2{llr_sum[4]}}, llr_sum};
  assign difference_wide = {{2{llr_difference[4]}}, llr_difference};

  assign candidate[0] = metric[0];
  assign candidate[1] = metric[1] - llr0_wide;
  assign candidate[2] = metric[2] - llr1_wide;
  assign candidate[3] = metric[3] - sum_wide;

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Candidate i is at least candidate j when metric[i] - metric[j] + g(i) - g(j)
  // is not negative. The section's g(i) - g(j) is ready ahead, so the carry
  // chain of the sums stays out of the compare.
  function automatic logic at_least(logic [6:0] left, logic [6:0] right, logic [6:0] offset);
    return ((left - right + offset) & 7'h40) == 7'd0;
  endfunction

  logic ahead_01;
  logic ahead_02;
  logic ahead_03;
  logic ahead_12;
  logic ahead_13;
  logic ahead_23;

  assign ahead_01 = at_least(metric[0], metric[1], llr0_wide);
  assign ahead_02 = at_least(metric[0], metric[2], llr1_wide);
  assign ahead_03 = at_least(metric[0], metric[3], sum_wide);
  assign ahead_12 = at_least(metric[1], metric[2], difference_wide);
  assign ahead_13 = at_least(metric[1], metric[3], llr1_wide);
  assign ahead_23 = at_least(metric[2], metric[3], llr0_wide);

  // --------------------------------------------------------------------------
  // Select
  // --------------------------------------------------------------------------

  // Ties go to the lower index.
  logic beats_01, beats_02, beats_03;
  logic beats_10, beats_12, beats_13;
  logic beats_20, beats_21, beats_23;
  logic beats_30, beats_31, beats_32;

  assign beats_01 = valid[0] & (~valid[1] |  ahead_01);
  assign beats_02 = valid[0] & (~valid[2] |  ahead_02);
  assign beats_03 = valid[0] & (~valid[3] |  ahead_03);
  assign beats_10 = valid[1] & (~valid[0] | ~ahead_01);
  assign beats_12 = valid[1] & (~valid[2] |  ahead_12);
  assign beats_13 = valid[1] & (~valid[3] |  ahead_13);
  assign beats_20 = valid[2] & (~valid[0] | ~ahead_02);
  assign beats_21 = valid[2] & (~valid[1] | ~ahead_12);
  assign beats_23 = valid[2] & (~valid[3] |  ahead_23);
  assign beats_30 = valid[3] & (~valid[0] | ~ahead_03);
  assign beats_31 = valid[3] & (~valid[1] | ~ahead_13);
  assign beats_32 = valid[3] & (~valid[2] | ~ahead_23);

  logic [3:0] winner;

  assign winner[0] = beats_01 & beats_02 & beats_03;
  assign winner[1] = beats_10 & beats_12 & beats_13;
  assign winner[2] = beats_20 & beats_21 & beats_23;
  assign winner[3] = beats_30 & beats_31 & beats_32;

  assign new_metric = ({7{winner[0]}} & candidate[0])
                    | ({7{winner[1]}} & candidate[1])
                    | ({7{winner[2]}} & candidate[2])
                    | ({7{winner[3]}} & candidate[3]);
  assign new_valid  = |valid;

  // --------------------------------------------------------------------------
  // Best sum for each bit value
  // --------------------------------------------------------------------------

  // Order: b0 = 0, b0 = 1, b1 = 0, b1 = 1
  assign best_metric[0] = beats_02 ? candidate[0] : candidate[2];
  assign best_metric[1] = beats_13 ? candidate[1] : candidate[3];
  assign best_metric[2] = beats_01 ? candidate[0] : candidate[1];
  assign best_metric[3] = beats_23 ? candidate[2] : candidate[3];

  assign best_valid[0] = valid[0] | valid[2];
  assign best_valid[1] = valid[1] | valid[3];
  assign best_valid[2] = valid[0] | valid[1];
  assign best_valid[3] = valid[2] | valid[3];

endmodule
