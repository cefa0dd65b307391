// ============================================================================
// ifec.sv: IFEC decoder slice top level
// ============================================================================

module ifec #(
  parameter int ACS_UNITS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [3:0]  in_llr0,
  input  logic [3:0]  in_llr1,
  output logic        out_valid,
  output logic        out_start,
  output logic [5:0]  out_llr0,
  output logic [5:0]  out_llr1,

  input  logic        aclk,
  input  logic        aresetn,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Reset copies
  // --------------------------------------------------------------------------

  logic reset_copy;
  logic reset_delayed;
  logic register_reset_copy;

  always_ff @(posedge clk) begin
    reset_copy    <= rst_n;
    reset_delayed <= reset_copy;
  end

  always_ff @(posedge aclk) begin
    register_reset_copy <= aresetn;
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [31:0] codewords;
  logic [31:0] corrected;
  logic        ctrl_enable;
  logic [4:0]  ctrl_clip;
  logic        clear_codewords;
  logic        clear_corrected;

  ifec_regs u_regs (
    .aclk                (aclk),
    .aresetn             (aresetn),
    .register_reset_copy (register_reset_copy),
    .scan_en             (scan_en),
    .rst_n               (rst_n),
    .reset_copy          (reset_copy),
    .reset_delayed       (reset_delayed),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .codewords           (codewords),
    .corrected           (corrected),
    .ctrl_enable         (ctrl_enable),
    .ctrl_clip           (ctrl_clip),
    .clear_codewords     (clear_codewords),
    .clear_corrected     (clear_corrected)
  );

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  logic       capture_valid;
  logic       capture_start;
  logic       capture_enable;
  logic [4:0] capture_clip;
  logic [3:0] capture_llr0;
  logic [3:0] capture_llr1;
  logic       push;
  logic       push_slot;
  logic       pop;
  logic       pop_slot;
  logic       replay_from_capture;
  logic [3:0] replay_llr0;
  logic [3:0] replay_llr1;

  ifec_input_buffer #(
    .ACS_UNITS (ACS_UNITS)
  ) u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_copy          (reset_copy),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_start            (in_start),
    .in_llr0             (in_llr0),
    .in_llr1             (in_llr1),
    .ctrl_enable         (ctrl_enable),
    .ctrl_clip           (ctrl_clip),
    .capture_valid       (capture_valid),
    .capture_start       (capture_start),
    .capture_enable      (capture_enable),
    .capture_clip        (capture_clip),
    .capture_llr0        (capture_llr0),
    .capture_llr1        (capture_llr1),
    .push                (push),
    .push_slot           (push_slot),
    .pop                 (pop),
    .pop_slot            (pop_slot),
    .replay_from_capture (replay_from_capture),
    .replay_llr0         (replay_llr0),
    .replay_llr1         (replay_llr1)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic       forward_load;
  logic       forward_init;
  logic [4:0] forward_section;
  logic       forward_first_cycle;
  logic       forward_second_cycle;
  logic       backward_load;
  logic       backward_init;
  logic [4:0] backward_section;
  logic       backward_first_cycle;
  logic       backward_second_cycle;
  logic       complete_slot;
  logic       write_request;
  logic [4:0] write_word;
  logic       write_bank;
  logic       read_low;
  logic       read_high;
  logic [4:0] read_word;
  logic       read_bank;
  logic       section_valid;
  logic       section_high;
  logic       section_first;
  logic       section_last;
  logic       section_slot;

  ifec_control #(
    .ACS_UNITS (ACS_UNITS)
  ) u_control (
    .clk                   (clk),
    .reset_copy            (reset_copy),
    .capture_valid         (capture_valid),
    .capture_start         (capture_start),
    .capture_enable        (capture_enable),
    .forward_load          (forward_load),
    .forward_init          (forward_init),
    .forward_section       (forward_section),
    .forward_first_cycle   (forward_first_cycle),
    .forward_second_cycle  (forward_second_cycle),
    .push                  (push),
    .push_slot             (push_slot),
    .backward_load         (backward_load),
    .backward_init         (backward_init),
    .backward_section      (backward_section),
    .backward_first_cycle  (backward_first_cycle),
    .backward_second_cycle (backward_second_cycle),
    .pop                   (pop),
    .pop_slot              (pop_slot),
    .replay_from_capture   (replay_from_capture),
    .complete_slot         (complete_slot),
    .write_request         (write_request),
    .write_word            (write_word),
    .write_bank            (write_bank),
    .read_low              (read_low),
    .read_high             (read_high),
    .read_word             (read_word),
    .read_bank             (read_bank),
    .section_valid         (section_valid),
    .section_high          (section_high),
    .section_first         (section_first),
    .section_last          (section_last),
    .section_slot          (section_slot)
  );

  // --------------------------------------------------------------------------
  // Forward pass
  // --------------------------------------------------------------------------

  logic [3:0]       forward_llr0;
  logic [3:0]       forward_llr1;
  logic [4:0]       forward_llr_sum;
  logic [4:0]       forward_llr_difference;
  logic [2:0][4:0]  forward_mask;
  logic [2:0]       forward_source_half;
  logic [63:0][6:0] forward_metric;

  ifec_branch_metric #(
    .ACS_UNITS (ACS_UNITS)
  ) u_forward_branch (
    .clk            (clk),
    .reset_copy     (reset_copy),
    .load           (forward_load),
    .section        (forward_section),
    .in_llr0        (capture_llr0),
    .in_llr1        (capture_llr1),
    .llr0           (forward_llr0),
    .llr1           (forward_llr1),
    .llr_sum        (forward_llr_sum),
    .llr_difference (forward_llr_difference),
    .mask           (forward_mask),
    .source_half    (forward_source_half),
    .first_cycle    (forward_first_cycle),
    .second_cycle   (forward_second_cycle)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  ifec_acs_array #(
    .ACS_UNITS  (ACS_UNITS),
    .CANDIDATES (1'b0)
  ) u_forward (
    .clk            (clk),
    .reset_copy     (reset_copy),
    .scan_en        (scan_en),
    .init           (forward_init),
    .first_cycle    (forward_first_cycle),
    .second_cycle   (forward_second_cycle),
    .llr0           (forward_llr0),
    .llr1           (forward_llr1),
    .llr_sum        (forward_llr_sum),
    .llr_difference (forward_llr_difference),
    .mask           (forward_mask),
    .source_half    (forward_source_half),
    .metric         (forward_metric),
    .best_metric    (),
    .best_valid     (),
    .base_metric    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Backward pass
  // --------------------------------------------------------------------------

  logic [3:0]                     backward_llr0;
  logic [3:0]                     backward_llr1;
  logic [4:0]                     backward_llr_sum;
  logic [4:0]                     backward_llr_difference;
  logic [2:0][4:0]                backward_mask;
  logic [2:0]                     backward_source_half;
  logic [ACS_UNITS-1:0][3:0][6:0] best_metric;
  logic [ACS_UNITS-1:0][3:0]      best_valid;
  logic [6:0]                     base_metric;

  ifec_branch_metric #(
    .ACS_UNITS (ACS_UNITS)
  ) u_backward_branch (
    .clk            (clk),
    .reset_copy     (reset_copy),
    .load           (backward_load),
    .section        (backward_section),
    .in_llr0        (replay_llr0),
    .in_llr1        (replay_llr1),
    .llr0           (backward_llr0),
    .llr1           (backward_llr1),
    .llr_sum        (backward_llr_sum),
    .llr_difference (backward_llr_difference),
    .mask           (backward_mask),
    .source_half    (backward_source_half),
    .first_cycle    (backward_first_cycle),
    .second_cycle   (backward_second_cycle)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  ifec_acs_array #(
    .ACS_UNITS  (ACS_UNITS),
    .CANDIDATES (1'b1)
  ) u_backward (
    .clk            (clk),
    .reset_copy     (reset_copy),
    .scan_en        (scan_en),
    .init           (backward_init),
    .first_cycle    (backward_first_cycle),
    .second_cycle   (backward_second_cycle),
    .llr0           (backward_llr0),
    .llr1           (backward_llr1),
    .llr_sum        (backward_llr_sum),
    .llr_difference (backward_llr_difference),
    .mask           (backward_mask),
    .source_half    (backward_source_half),
    .metric         (),
    .best_metric    (best_metric),
    .best_valid     (best_valid),
    .base_metric    (base_metric)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Metric store
  // --------------------------------------------------------------------------

  logic                      load_valid;
  logic                      load_high;
  logic                      load_bypass;
  logic                      load_bank;
  logic [ACS_UNITS-1:0][6:0] read_metric;

  ifec_metric_store #(
    .ACS_UNITS (ACS_UNITS)
  ) u_store (
    .clk            (clk),
    .reset_copy     (reset_copy),
    .forward_metric (forward_metric),
    .write_request  (write_request),
    .write_word     (write_word),
    .write_bank     (write_bank),
    .read_low       (read_low),
    .read_high      (read_high),
    .read_word      (read_word),
    .read_bank      (read_bank),
    .load_valid     (load_valid),
    .load_high      (load_high),
    .load_bypass    (load_bypass),
    .load_bank      (load_bank),
    .section_first  (section_first),
    .section_slot   (section_slot),
    .read_metric    (read_metric)
  );

  // --------------------------------------------------------------------------
  // Combine
  // --------------------------------------------------------------------------

  logic       llr_valid;
  logic       llr_last;
  logic       llr_slot;
  logic [1:0] llr_sign;
  logic [5:0] llr0;
  logic [5:0] llr1;

  ifec_combine #(
    .ACS_UNITS (ACS_UNITS)
  ) u_combine (
    .clk            (clk),
    .reset_copy     (reset_copy),
    .best_metric    (best_metric),
    .best_valid     (best_valid),
    .base_metric    (base_metric),
    .forward_metric (read_metric),
    .section_valid  (section_valid),
    .section_high   (section_high),
    .section_first  (section_first),
    .section_last   (section_last),
    .section_slot   (section_slot),
    .section_sign   ({backward_llr1[3], backward_llr0[3]}),
    .load_valid     (load_valid),
    .load_high      (load_high),
    .load_bypass    (load_bypass),
    .load_bank      (load_bank),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_slot       (llr_slot),
    .llr_sign       (llr_sign),
    .llr0           (llr0),
    .llr1           (llr1)
  );

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  ifec_output_buffer u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_copy      (reset_copy),
    .scan_en         (scan_en),
    .complete        (backward_init),
    .complete_slot   (complete_slot),
    .capture_clip    (capture_clip),
    .llr_valid       (llr_valid),
    .llr_last        (llr_last),
    .llr_slot        (llr_slot),
    .llr_sign        (llr_sign),
    .llr0            (llr0),
    .llr1            (llr1),
    .clear_codewords (clear_codewords),
    .clear_corrected (clear_corrected),
    .out_valid       (out_valid),
    .out_start       (out_start),
    .out_llr0        (out_llr0),
    .out_llr1        (out_llr1),
    .codewords       (codewords),
    .corrected       (corrected)
  );

endmodule
