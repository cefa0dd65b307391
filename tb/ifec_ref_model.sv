// =============================================================================
// ifec_ref_model.sv: reference decoder for the testbench
// =============================================================================

`timescale 1ns / 1ps

package ifec_ref_model;

  localparam int CODE_BITS   = 62;
  localparam int PARITY_BITS = 6;
  localparam int INFO_BITS   = 56;
  localparam int SECTIONS    = 31;
  localparam int STATES      = 64;

  typedef int codeword_t [CODE_BITS];
  typedef int soft_t     [INFO_BITS];

  // ---------------------------------------------------------------------------
  // Code
  // ---------------------------------------------------------------------------

  // Loops marked unroll_disable stay rolled, because Verilator otherwise takes
  // many minutes to unroll them into every caller.

  // Column a^j, reduced by x^6 + x + 1
  function automatic int column(int j);
    int value;
    value = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < j; i++) begin
      value = value << 1;
      if (value >= STATES) value = value ^ 'h43;
    end
    return value;
  endfunction

  function automatic int syndrome(logic [CODE_BITS-1:0] bits);
    int value;
    value = 0;
    /*verilator unroll_disable*/
    for (int j = 0; j < CODE_BITS; j++)
      if (bits[j]) value = value ^ column(j);
    return value;
  endfunction

  // Parity bits 0 to 5 cancel the syndrome of the information bits
  function automatic logic [CODE_BITS-1:0] encode(logic [INFO_BITS-1:0] info);
    logic [CODE_BITS-1:0] bits;
    int                   parity;
    bits = {info, 6'b0};
    parity = syndrome(bits);
    bits[PARITY_BITS-1:0] = parity[PARITY_BITS-1:0];
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Metrics
  // ---------------------------------------------------------------------------

  function automatic int clamp(int llr);
    return (llr < -7) ? -7 : llr;
  endfunction

  function automatic int branch(int b0, int b1, int llr0, int llr1);
    return -b0 * llr0 - b1 * llr1;
  endfunction

  function automatic int clip_llr(int llr, int clip);
    if (llr > clip) return clip;
    if (llr < -clip) return -clip;
    return llr;
  endfunction

  // Decision of a soft value, LLR 0 decides 0
  function automatic int decision(int llr);
    return (llr < 0) ? 1 : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Forward-backward decoder
  // ---------------------------------------------------------------------------

  // Unclipped LLRs of the information bits. A state takes part only where the
  // enumeration from its own end reaches it.
  function automatic void decode(input codeword_t channel, output soft_t llr);
    int forward       [SECTIONS+1][STATES];
    int backward      [SECTIONS+1][STATES];
    bit forward_seen  [SECTIONS+1][STATES];
    bit backward_seen [SECTIONS+1][STATES];
    int clamped       [CODE_BITS];
    int mask0, mask1, next, metric, total;
    int best_zero [2];
    int best_one  [2];
    bit have_zero [2];
    bit have_one  [2];
    int bits      [2];

    for (int j = 0; j < CODE_BITS; j++)
      clamped[j] = clamp(channel[j]);

    /*verilator unroll_disable*/
    for (int k = 0; k <= SECTIONS; k++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < STATES; s++) begin
        forward[k][s]       = 0;
        backward[k][s]      = 0;
        forward_seen[k][s]  = 1'b0;
        backward_seen[k][s] = 1'b0;
      end
    end

    // Forward recursion from state 0
    forward_seen[0][0] = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < SECTIONS; k++) begin
      mask0 = column(2 * k);
      mask1 = column(2 * k + 1);
      /*verilator unroll_disable*/
      for (int s = 0; s < STATES; s++) begin
        if (!forward_seen[k][s]) continue;
        for (int b = 0; b < 4; b++) begin
          next   = s ^ ((b & 1) ? mask0 : 0) ^ ((b & 2) ? mask1 : 0);
          metric = forward[k][s] + branch(b & 1, b >> 1, clamped[2*k], clamped[2*k+1]);
          if (!forward_seen[k+1][next] || metric > forward[k+1][next]) begin
            forward[k+1][next]      = metric;
            forward_seen[k+1][next] = 1'b1;
          end
        end
      end
    end

    // Backward recursion from state 0
    backward_seen[SECTIONS][0] = 1'b1;
    /*verilator unroll_disable*/
    for (int k = SECTIONS - 1; k >= 0; k--) begin
      mask0 = column(2 * k);
      mask1 = column(2 * k + 1);
      /*verilator unroll_disable*/
      for (int s = 0; s < STATES; s++) begin
        for (int b = 0; b < 4; b++) begin
          next = s ^ ((b & 1) ? mask0 : 0) ^ ((b & 2) ? mask1 : 0);
          if (!backward_seen[k+1][next]) continue;
          metric = backward[k+1][next] + branch(b & 1, b >> 1, clamped[2*k], clamped[2*k+1]);
          if (!backward_seen[k][s] || metric > backward[k][s]) begin
            backward[k][s]      = metric;
            backward_seen[k][s] = 1'b1;
          end
        end
      end
    end

    // Combine sections 3 to 30, which hold the information bits
    /*verilator unroll_disable*/
    for (int k = PARITY_BITS / 2; k < SECTIONS; k++) begin
      mask0 = column(2 * k);
      mask1 = column(2 * k + 1);
      for (int i = 0; i < 2; i++) begin
        have_zero[i] = 1'b0;
        have_one[i]  = 1'b0;
        best_zero[i] = 0;
        best_one[i]  = 0;
      end
      /*verilator unroll_disable*/
      for (int s = 0; s < STATES; s++) begin
        if (!forward_seen[k][s]) continue;
        for (int b = 0; b < 4; b++) begin
          next = s ^ ((b & 1) ? mask0 : 0) ^ ((b & 2) ? mask1 : 0);
          if (!backward_seen[k+1][next]) continue;
          total = forward[k][s] + branch(b & 1, b >> 1, clamped[2*k], clamped[2*k+1])
                + backward[k+1][next];
          bits[0] = b & 1;
          bits[1] = b >> 1;
          for (int i = 0; i < 2; i++) begin
            if (bits[i] == 0) begin
              if (!have_zero[i] || total > best_zero[i]) best_zero[i] = total;
              have_zero[i] = 1'b1;
            end else begin
              if (!have_one[i] || total > best_one[i]) best_one[i] = total;
              have_one[i] = 1'b1;
            end
          end
        end
      end
      for (int i = 0; i < 2; i++)
        llr[2*k+i-PARITY_BITS] = best_zero[i] - best_one[i];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Self-test
  // ---------------------------------------------------------------------------

  // Returns the number of faults found in the code tables and the decoder
  function automatic int self_test();
    int        faults;
    bit        reached [STATES];
    int        value;
    codeword_t channel;
    soft_t     llr;

    faults = 0;

    // Spot values of the column table
    if (column(6) != 3 || column(11) != 35 || column(31) != 37 || column(56) != 31
        || column(61) != 49)
      faults++;
    for (int j = 0; j < PARITY_BITS; j++)
      if (column(j) != (1 << j)) faults++;

    // Six consecutive columns span all 64 states
    /*verilator unroll_disable*/
    for (int j = 0; j + PARITY_BITS <= CODE_BITS; j++) begin
      for (int s = 0; s < STATES; s++) reached[s] = 1'b0;
      /*verilator unroll_disable*/
      for (int subset = 0; subset < STATES; subset++) begin
        value = 0;
        for (int i = 0; i < PARITY_BITS; i++)
          if (subset & (1 << i)) value = value ^ column(j + i);
        reached[value] = 1'b1;
      end
      for (int s = 0; s < STATES; s++)
        if (!reached[s]) faults++;
    end

    // Encoded words satisfy the checks
    if (syndrome(encode(56'h00_0000_0000_0001)) != 0) faults++;
    if (syndrome(encode(56'h80_0000_0000_0000)) != 0) faults++;
    if (syndrome(encode(56'hA5_C3F0_0F3C_5A96)) != 0) faults++;

    // All-zero word, every LLR +3, bit 61 at -2: the trellis end gives +4
    for (int j = 0; j < CODE_BITS; j++) channel[j] = 3;
    channel[61] = -2;
    decode(channel, llr);
    if (llr[55] != 4) faults++;

    return faults;
  endfunction

endpackage
