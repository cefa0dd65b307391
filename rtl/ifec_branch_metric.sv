// ============================================================================
// ifec_branch_metric.sv: section parameters and phase of one array
// ============================================================================

module ifec_branch_metric #(
  parameter int ACS_UNITS = 32
) (
  input  logic            clk,
  input  logic            reset_copy,
  input  logic            load,
  input  logic [4:0]      section,
  input  logic [3:0]      in_llr0,
  input  logic [3:0]      in_llr1,
  output logic [3:0]      llr0,
  output logic [3:0]      llr1,
  output logic [4:0]      llr_sum,
  output logic [4:0]      llr_difference,
  output logic [2:0][4:0] mask,
  output logic [2:0]      source_half,
  output logic            first_cycle,
  output logic            second_cycle
);

  // --------------------------------------------------------------------------
  // Parity-check columns
  // --------------------------------------------------------------------------

  // h(j) = a^j over x^6 + x + 1. Columns 62 and 63 belong to no section and
  // only fill the table to a power of two.
  function automatic logic [63:0][5:0] parity_columns();
    logic [5:0] power;
    power = 6'd1;
    for (int j = 0; j < 64; j++) begin
      parity_columns[j] = power;
      power = {power[4:0], 1'b0} ^ (power[5] ? 6'b000011 : 6'b000000);
    end
  endfunction

  localparam logic [63:0][5:0] COLUMN = parity_columns();

  logic [5:0] column0;
  logic [5:0] column1;
  logic [5:0] column01;

  assign column0  = COLUMN[{section, 1'b0}];
  assign column1  = COLUMN[{section, 1'b1}];
  assign column01 = column0 ^ column1;

  // --------------------------------------------------------------------------
  // Clamp
  // --------------------------------------------------------------------------

  logic [3:0] clamped0;
  logic [3:0] clamped1;
  logic [4:0] sum;

  assign clamped0 = (in_llr0 == 4'b1000) ? 4'b1001 : in_llr0;
  assign clamped1 = (in_llr1 == 4'b1000) ? 4'b1001 : in_llr1;
  assign sum      = {clamped0[3], clamped0} + {clamped1[3], clamped1};

  // --------------------------------------------------------------------------
  // Section registers
  // --------------------------------------------------------------------------

  // L1 - L0 is (L0 + L1) - 2 L0 and shares the lowest bit of the sum, so
  // only its upper bits are stored.
  logic [4:1] difference_high;

  always_ff @(posedge clk) begin
    if (load) begin
      llr0            <= clamped0;
      llr1            <= clamped1;
      llr_sum         <= sum;
      difference_high <= sum[4:1] - clamped0;
      mask            <= {column01[4:0], column1[4:0], column0[4:0]};
    end
  end

  assign llr_difference = {difference_high, llr_sum[0]};

  // At 32 units the sources send the half given by mask bit 5 in the first
  // cycle and the other half in the second, so the select flips after the
  // first cycle.
  if (ACS_UNITS == 32) begin : g_half
    always_ff @(posedge clk) begin
      if (load) begin
        source_half <= {column01[5], column1[5], column0[5]};
      end else if (first_cycle) begin
        source_half <= ~source_half;
      end
    end
  end else begin : g_full
    always_ff @(posedge clk) begin
      if (load) begin
        source_half <= {column01[5], column1[5], column0[5]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      first_cycle <= 1'b0;
    end else begin
      first_cycle <= load;
    end
  end

  if (ACS_UNITS == 32) begin : g_second
    always_ff @(posedge clk) begin
      if (!reset_copy) begin
        second_cycle <= 1'b0;
      end else begin
        second_cycle <= first_cycle;
      end
    end
  end else begin : g_single
    assign second_cycle = 1'b0;
  end

endmodule
