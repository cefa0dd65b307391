// ============================================================================
// ifec_metric_store.sv: forward metric banks with pin registers
// ============================================================================

module ifec_metric_store #(
  parameter int ACS_UNITS = 32
) (
  input  logic                       clk,
  input  logic                       reset_copy,
  input  logic [63:0][6:0]           forward_metric,

  input  logic                       write_request,
  input  logic [4:0]                 write_word,
  input  logic                       write_bank,
  input  logic                       read_low,
  input  logic                       read_high,
  input  logic [4:0]                 read_word,
  input  logic                       read_bank,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       load_valid,
  input  logic                       load_high,
  input  logic                       load_bypass,
  input  logic                       load_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  // The selects' next values, one cycle ahead of load_bypass and load_bank.
  // Only the 64-unit read register takes them (copies by quarter).
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       section_first,
  input  logic                       section_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ACS_UNITS-1:0][6:0]  read_metric
);

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  // A copy of the forward metrics one cycle late. It holds boundary 30 until
  // the next codeword's first update, so section 30 is read from here.
  logic [1:0][31:0][6:0] write_metric;

  always_ff @(posedge clk) begin
    write_metric <= forward_metric;
  end

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic [1:0]      write_hit;
  logic [1:0]      read_low_hit;
  logic [1:0]      read_high_hit;
  logic [1:0][4:0] address;
  logic [1:0]      write_enable;
  logic [1:0][1:0] chip_enable;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    assign write_hit[bank]     = write_request & (write_bank == 1'(bank));
    assign read_low_hit[bank]  = read_low      & (read_bank  == 1'(bank));
    assign read_high_hit[bank] = read_high     & (read_bank  == 1'(bank));

    always_ff @(posedge clk) begin
      address[bank]      <= write_hit[bank] ? write_word : read_word;
      write_enable[bank] <= write_hit[bank];
    end

    // At 64 units both halves are read together and share one enable.
    if (ACS_UNITS == 32) begin : g_split
      always_ff @(posedge clk) begin
        chip_enable[bank][0] <= write_hit[bank] | read_low_hit[bank];
        chip_enable[bank][1] <= write_hit[bank] | read_high_hit[bank];
      end
    end else begin : g_joint
      always_ff @(posedge clk) begin
        chip_enable[bank][0] <= write_hit[bank] | read_low_hit[bank];
      end
      assign chip_enable[bank][1] = chip_enable[bank][0];
    end

  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Bits 255:224 are unused and written as zero. Words 3 to 29 need no
  // address bit 5.
  logic [1:0][1:0][255:0] read_data;

  ifec_sram_64x256 u_bank0_low (
    .clk     (clk),
    .ce_in   (chip_enable[0][0]),
    .we_in   (write_enable[0]),
    .addr_in ({1'b0, address[0]}),
    .wd_in   ({32'd0, write_metric[0]}),
    .rd_out  (read_data[0][0])
  );

  ifec_sram_64x256 u_bank0_high (
    .clk     (clk),
    .ce_in   (chip_enable[0][1]),
    .we_in   (write_enable[0]),
    .addr_in ({1'b0, address[0]}),
    .wd_in   ({32'd0, write_metric[1]}),
    .rd_out  (read_data[0][1])
  );

  ifec_sram_64x256 u_bank1_low (
    .clk     (clk),
    .ce_in   (chip_enable[1][0]),
    .we_in   (write_enable[1]),
    .addr_in ({1'b0, address[1]}),
    .wd_in   ({32'd0, write_metric[0]}),
    .rd_out  (read_data[1][0])
  );

  ifec_sram_64x256 u_bank1_high (
    .clk     (clk),
    .ce_in   (chip_enable[1][1]),
    .we_in   (write_enable[1]),
    .addr_in ({1'b0, address[1]}),
    .wd_in   ({32'd0, write_metric[1]}),
    .rd_out  (read_data[1][1])
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // Metrics are rebased on state 0 on their way in, so the combine can add
  // them in its second stage.
  if (ACS_UNITS == 32) begin : g_half_read

    logic [31:0][6:0] source;
    logic [6:0]       base;
    logic [6:0]       low_base;

    assign source = load_bypass ? write_metric[load_high]
                                : read_data[load_bank][load_high][223:0];
    assign base   = load_high ? low_base : source[0];

    always_ff @(posedge clk) begin
      for (int state = 0; state < 32; state++) begin
        read_metric[state] <= source[state] - base;
      end
      if (load_valid & ~load_high) begin
        low_base <= source[0];
      end
    end

  end else begin : g_full_read

    // The bank and bypass selects reach every one of the 448 read bits, and
    // the read register lies along the SRAM channel. Each quarter of the word
    // (16 states, the low or high half of one SRAM's word) has its own copy
    // of both select registers and its own mux for state 0, so that each copy
    // drives 119 mux bits next to the registers it feeds. A copy loads what
    // the combine's tag_first and tag_slot[0] load, on the same edge.
    localparam int QUARTERS = 4;

    logic [QUARTERS-1:0]            select_bypass;
    logic [QUARTERS-1:0]            select_bank;
    logic [QUARTERS-1:0][15:0][6:0] source;
    logic [QUARTERS-1:0][6:0]       base;
    logic [63:1][6:0]               rebased;

    always_ff @(posedge clk) begin
      select_bypass <= {QUARTERS{section_first}};
      select_bank   <= {QUARTERS{section_slot}};
    end

    for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
      localparam int HALF  = quarter / 2;
      localparam int FIRST = (quarter % 2) * 16;

      assign source[quarter] = select_bypass[quarter]
                             ? write_metric[HALF][FIRST +: 16]
                             : read_data[select_bank[quarter]][HALF][FIRST*7 +: 112];
      assign base[quarter]   = select_bypass[quarter]
                             ? write_metric[0][0]
                             : read_data[select_bank[quarter]][0][6:0];
    end

    always_ff @(posedge clk) begin
      for (int state = 1; state < 64; state++) begin
        rebased[state] <= source[state / 16][state % 16] - base[state / 16];
      end
    end

    // State 0 rebases to zero, so it needs no register.
    assign read_metric = {rebased, 7'd0};

  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Armed after the first reset
  logic reset_seen;

  ifec_reset_seen u_reset_seen (.clk, .reset_copy, .reset_seen);

  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    a_one_access: assert property (@(posedge clk) disable iff (!(reset_seen & reset_copy))
      !(write_hit[bank] & (read_low_hit[bank] | read_high_hit[bank])));
  end
`endif

endmodule
