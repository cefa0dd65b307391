// ============================================================================
// ifec_input_buffer.sv: input capture, two pair stacks, reverse replay
// ============================================================================

module ifec_input_buffer #(
  parameter int ACS_UNITS = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reset_copy,
  input  logic       scan_en,

  input  logic       in_valid,
  input  logic       in_start,
  input  logic [3:0] in_llr0,
  input  logic [3:0] in_llr1,
  input  logic       ctrl_enable,
  input  logic [4:0] ctrl_clip,

  output logic       capture_valid,
  output logic       capture_start,
  output logic       capture_enable,
  output logic [4:0] capture_clip,
  output logic [3:0] capture_llr0,
  output logic [3:0] capture_llr1,

  input  logic       push,
  input  logic       push_slot,
  input  logic       pop,
  input  logic       pop_slot,
  input  logic       replay_from_capture,
  output logic [3:0] replay_llr0,
  output logic [3:0] replay_llr1
);

  // Pairs 3 to 29 are kept. Pair 30 starts the backward pass straight from
  // the capture register, and pairs 0 to 2 feed only the forward pass.
  localparam int DEPTH = 27;

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic take;

  // At 32 units a pair right after a taken one is not taken.
  assign take = in_valid & rst_n & ~(capture_valid & (ACS_UNITS == 32));

  always_ff @(posedge clk) begin
    capture_valid  <= take;
    capture_start  <= in_start;
    capture_enable <= ctrl_enable;
    capture_llr0   <= in_llr0;
    capture_llr1   <= in_llr1;
    if (take & in_start) begin
      capture_clip <= ctrl_clip;
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  // Each slot is a stack: pairs are pushed in order and popped in reverse,
  // so the top always holds the next pair to replay.
  logic [1:0][7:0] top;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot

    logic                  slot_clk;
    logic                  slot_push;
    logic                  slot_pop;
    logic [DEPTH-1:0][7:0] entry;

    assign slot_push = push & (push_slot == 1'(slot));
    assign slot_pop  = pop  & (pop_slot  == 1'(slot));

    ifec_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_push | slot_pop | ~reset_copy),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_push) begin
        entry <= {entry[DEPTH-2:0], capture_llr1, capture_llr0};
      end else begin
        entry <= {entry[DEPTH-1], entry[DEPTH-1:1]};
      end
    end

    assign top[slot] = entry[0];

  end

  // --------------------------------------------------------------------------
  // Replay
  // --------------------------------------------------------------------------

  assign {replay_llr1, replay_llr0} = replay_from_capture ? {capture_llr1, capture_llr0}
                                                          : top[pop_slot];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Armed after the first reset
  logic reset_seen;

  ifec_reset_seen u_reset_seen (.clk, .reset_copy, .reset_seen);

  a_one_slot_at_a_time: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
    !(push & pop & (push_slot == pop_slot)));
`endif

endmodule
