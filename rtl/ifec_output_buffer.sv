// ============================================================================
// ifec_output_buffer.sv: LLR stacks, clip, in-order send, counters
// ============================================================================

module ifec_output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_copy,
  input  logic        scan_en,

  input  logic        complete,
  input  logic        complete_slot,
  input  logic [4:0]  capture_clip,

  input  logic        llr_valid,
  input  logic        llr_last,
  input  logic        llr_slot,
  input  logic [1:0]  llr_sign,
  input  logic [5:0]  llr0,
  input  logic [5:0]  llr1,

  input  logic        clear_codewords,
  input  logic        clear_corrected,

  output logic        out_valid,
  output logic        out_start,
  output logic [5:0]  out_llr0,
  output logic [5:0]  out_llr1,
  output logic [31:0] codewords,
  output logic [31:0] corrected
);

  localparam int DEPTH = 28;

  // --------------------------------------------------------------------------
  // Clip
  // --------------------------------------------------------------------------

  // CLIP is sampled at the codeword's start and moves here when its last pair
  // arrives. Clipping on the way in leaves the send path free of logic.
  logic [1:0][4:0] clip_level;

  always_ff @(posedge clk) begin
    if (complete) begin
      clip_level[complete_slot] <= capture_clip;
    end
  end

  function automatic logic [5:0] clipped(logic [5:0] value, logic [4:0] level);
    logic signed [6:0] wide;
    logic signed [6:0] limit;
    wide  = {value[5], value};
    limit = {2'b00, level};
    if (wide > limit) begin
      return {1'b0, level};
    end else if (wide < -limit) begin
      return -{1'b0, level};
    end else begin
      return value;
    end
  endfunction

  logic [13:0] incoming;

  assign incoming = {llr_sign,
                     clipped(llr1, clip_level[llr_slot]),
                     clipped(llr0, clip_level[llr_slot])};

  // --------------------------------------------------------------------------
  // Send state
  // --------------------------------------------------------------------------

  logic       sending;
  logic [4:0] send_count;
  logic       send_slot;
  logic       send_last;

  assign send_last = send_count == 5'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      sending <= 1'b0;
    end else if (llr_valid & llr_last) begin
      sending <= 1'b1;
    end else if (send_last) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (llr_valid & llr_last) begin
      send_count <= 5'd0;
      send_slot  <= llr_slot;
    end else if (sending) begin
      send_count <= send_count + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  // Sections arrive from 30 down to 3, so each slot is a stack whose top is
  // always the next pair to send.
  logic [1:0][13:0] top;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot

    logic                   slot_clk;
    logic                   slot_push;
    logic                   slot_pop;
    logic [DEPTH-1:0][13:0] entry;

    assign slot_push = llr_valid & (llr_slot  == 1'(slot));
    assign slot_pop  = sending   & (send_slot == 1'(slot));

    ifec_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_push | slot_pop | ~reset_copy),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_push) begin
        entry <= {entry[DEPTH-2:0], incoming};
      end else begin
        entry <= {entry[DEPTH-1], entry[DEPTH-1:1]};
      end
    end

    assign top[slot] = entry[0];

  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [13:0] sent;

  assign sent = top[send_slot];

  always_ff @(posedge clk) begin
    if (!(rst_n & reset_copy)) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= sending;
      out_start <= sending & (send_count == 5'd0);
    end
    out_llr0 <= sent[5:0];
    out_llr1 <= sent[11:6];
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A clear request is high for one aclk cycle, two clk cycles, and acts in
  // the first of them only.
  logic clear_codewords_seen;
  logic clear_corrected_seen;
  logic codewords_clear;
  logic corrected_clear;

  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      clear_codewords_seen <= 1'b0;
      clear_corrected_seen <= 1'b0;
    end else begin
      clear_codewords_seen <= clear_codewords;
      clear_corrected_seen <= clear_corrected;
    end
  end

  assign codewords_clear = clear_codewords & ~clear_codewords_seen;
  assign corrected_clear = clear_corrected & ~clear_corrected_seen;

  logic        codeword_sent;
  logic [1:0]  differing;
  logic [32:0] corrected_sum;

  assign codeword_sent = sending & send_last;
  assign differing     = sending ? {1'b0, sent[12] ^ sent[5]} + {1'b0, sent[13] ^ sent[11]} : 2'd0;
  assign corrected_sum = {1'b0, corrected} + {31'd0, differing};

  // The pin drops the pair loaded at the first edge of a core reset, before
  // the registered copy stops the send, so that pair is not counted either.
  // The pin stops the counters' clocks instead of entering their adders,
  // because it arrives late in the cycle.
  logic codewords_clk;
  logic corrected_clk;

  ifec_clock_gate u_codewords_gate (
    .clk       (clk),
    .enable    (rst_n | codewords_clear | ~reset_copy),
    .scan_en   (scan_en),
    .gated_clk (codewords_clk)
  );

  ifec_clock_gate u_corrected_gate (
    .clk       (clk),
    .enable    (rst_n | corrected_clear | ~reset_copy),
    .scan_en   (scan_en),
    .gated_clk (corrected_clk)
  );

  always_ff @(posedge codewords_clk) begin
    if (!reset_copy) begin
      codewords <= 32'd0;
    end else if (codewords_clear) begin
      codewords <= {31'd0, codeword_sent & rst_n};
    end else begin
      codewords <= codewords + {31'd0, codeword_sent};
    end
  end

  always_ff @(posedge corrected_clk) begin
    if (!reset_copy) begin
      corrected <= 32'd0;
    end else if (corrected_clear) begin
      corrected <= {30'd0, differing & {2{rst_n}}};
    end else if (corrected_sum[32]) begin
      corrected <= '1;
    end else begin
      corrected <= corrected_sum[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Armed after the first reset
  logic reset_seen;

  ifec_reset_seen u_reset_seen (.clk, .reset_copy, .reset_seen);

  a_one_send: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
    !(llr_valid & llr_last & sending));
`endif

endmodule
