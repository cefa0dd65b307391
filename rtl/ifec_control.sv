// ============================================================================
// ifec_control.sv: codeword schedule, slot and bank selection
// ============================================================================

module ifec_control #(
  parameter int ACS_UNITS = 32
) (
  input  logic       clk,
  input  logic       reset_copy,

  input  logic       capture_valid,
  input  logic       capture_start,
  input  logic       capture_enable,

  output logic       forward_load,
  output logic       forward_init,
  output logic [4:0] forward_section,
  input  logic       forward_first_cycle,
  input  logic       forward_second_cycle,
  output logic       push,
  output logic       push_slot,

  output logic       backward_load,
  output logic       backward_init,
  output logic [4:0] backward_section,
  input  logic       backward_first_cycle,
  input  logic       backward_second_cycle,
  output logic       pop,
  output logic       pop_slot,
  output logic       replay_from_capture,
  output logic       complete_slot,

  output logic       write_request,
  output logic [4:0] write_word,
  output logic       write_bank,
  output logic       read_low,
  output logic       read_high,
  output logic [4:0] read_word,
  output logic       read_bank,

  output logic       section_valid,
  output logic       section_high,
  output logic       section_first,
  output logic       section_last,
  output logic       section_slot
);

  localparam int IDLE_CYCLES = (ACS_UNITS == 32) ? 6 : 3;

  // --------------------------------------------------------------------------
  // Codeword acceptance
  // --------------------------------------------------------------------------

  logic       open;
  logic [4:0] count;
  logic       slot;
  logic       start_taken;
  logic       append;
  logic       complete;

  assign start_taken = capture_valid & capture_start;
  assign append      = capture_valid & ~capture_start & open;
  assign complete    = append & (count == 5'd30);

  // A codeword keeps its slot and bank until it has all 31 pairs. A start
  // before that drops it and reuses both.
  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      open <= 1'b0;
      slot <= 1'b0;
    end else if (start_taken) begin
      open <= capture_enable;
    end else if (complete) begin
      open <= 1'b0;
      slot <= ~slot;
    end
  end

  always_ff @(posedge clk) begin
    if (start_taken) begin
      count <= 5'd1;
    end else if (append) begin
      count <= count + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Forward pass
  // --------------------------------------------------------------------------

  logic       forward_update;
  logic [4:0] loaded_section;

  assign forward_init    = start_taken & capture_enable;
  assign forward_load    = forward_init | (append & ~complete);
  assign forward_section = forward_init ? 5'd0 : count;
  assign push            = append & ~complete & (count >= 5'd3);
  assign push_slot       = slot;

  assign forward_update = (ACS_UNITS == 32) ? forward_second_cycle : forward_first_cycle;

  always_ff @(posedge clk) begin
    if (forward_load) begin
      loaded_section <= forward_section;
    end
  end

  // Boundary k + 1 comes out of section k. Boundaries 3 to 29 go to the bank.
  // Boundary 30 stays in the write register, from where the combine takes it
  // for section 30.
  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      write_request <= 1'b0;
    end else begin
      write_request <= forward_update & (loaded_section >= 5'd2) & (loaded_section <= 5'd28);
    end
    write_word <= loaded_section + 5'd1;
  end

  assign write_bank = slot;

  // --------------------------------------------------------------------------
  // Backward pass
  // --------------------------------------------------------------------------

  logic       backward_busy;
  logic       backward_last_cycle;
  logic       backward_continue;
  logic [4:0] running_section;
  logic       running_slot;

  assign backward_busy       = backward_first_cycle | backward_second_cycle;
  assign backward_last_cycle = (ACS_UNITS == 32) ? backward_second_cycle : backward_first_cycle;
  assign backward_continue   = backward_last_cycle & (running_section != 5'd3);

  assign backward_init       = complete;
  assign backward_load       = complete | backward_continue;
  assign backward_section    = complete ? 5'd30 : running_section - 5'd1;
  assign pop                 = backward_continue;
  assign pop_slot            = running_slot;
  assign replay_from_capture = complete;
  assign complete_slot       = slot;

  always_ff @(posedge clk) begin
    if (backward_load) begin
      running_section <= backward_section;
    end
    if (complete) begin
      running_slot <= slot;
    end
  end

  // --------------------------------------------------------------------------
  // Reads of forward metrics
  // --------------------------------------------------------------------------

  // Section k reads word k: the low half as section k is loaded, the high
  // half one cycle later. At 64 units both halves are read at once.
  assign read_low  = pop;
  assign read_high = backward_first_cycle & (running_section != 5'd30) & (ACS_UNITS == 32);
  assign read_word = pop ? backward_section : running_section;
  assign read_bank = running_slot;

  // --------------------------------------------------------------------------
  // Combine tags
  // --------------------------------------------------------------------------

  assign section_valid = backward_busy;
  assign section_high  = backward_second_cycle;
  assign section_first = running_section == 5'd30;
  assign section_last  = running_section == 5'd3;
  assign section_slot  = running_slot;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Armed after the first reset
  logic reset_seen;

  ifec_reset_seen u_reset_seen (.clk, .reset_copy, .reset_seen);

  a_backward_free: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
    !(complete & backward_busy));

  for (genvar gap = 1; gap < IDLE_CYCLES; gap++) begin : g_idle
    a_backward_idle: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
      complete |-> !$past(backward_busy, gap));
  end

  a_slot_kept: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
    !(push & backward_busy & (push_slot == running_slot)));

  // The bank is read from the load of section 29 to the high half of
  // section 3.
  a_bank_kept: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
    !(write_request & (write_bank == running_slot)
      & (pop | (backward_busy & (running_section <= 5'd29)))));

  // Words written by the codeword that owns each bank. A write in the cycle
  // of a start or the one after still belongs to the codeword that the start
  // drops, so it marks nothing.
  logic [1:0][31:0] word_written;
  logic             init_last;

  always_ff @(posedge clk) begin
    init_last <= forward_init;
    for (int bank = 0; bank < 2; bank++) begin
      if (!reset_copy || (forward_init && slot == 1'(bank))) begin
        word_written[bank] <= '0;
      end else if (write_request && !init_last && write_bank == 1'(bank)) begin
        word_written[bank][write_word] <= 1'b1;
      end
    end
  end

  a_read_after_write: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
    (read_low | read_high) |-> word_written[read_bank][read_word]);

  // Boundary 30 in the forward array, and one edge later in the write
  // register, until the next start or update replaces it
  logic forward_end;
  logic write_end;

  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      forward_end <= 1'b0;
    end else if (forward_init | forward_update) begin
      forward_end <= forward_update & ~forward_init & (loaded_section == 5'd29);
    end
    write_end <= forward_end;
  end

  a_end_bypassed: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
    section_valid & section_first |=> write_end);
`endif

endmodule
