// ============================================================================
// ifec_regs.sv: AXI4-Lite slave, CTRL, CLIP, counter access
// ============================================================================

module ifec_regs (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        register_reset_copy,
  input  logic        scan_en,

  input  logic        rst_n,
  input  logic        reset_copy,
  input  logic        reset_delayed,

  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic [31:0] codewords,
  input  logic [31:0] corrected,
  output logic        ctrl_enable,
  output logic [4:0]  ctrl_clip,
  output logic        clear_codewords,
  output logic        clear_corrected
);

  // Register index (address bits 3:2)
  localparam logic [1:0] CTRL      = 2'd0;
  localparam logic [1:0] CLIP      = 2'd1;
  localparam logic [1:0] CODEWORDS = 2'd2;
  localparam logic [1:0] CORRECTED = 2'd3;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The core reset holds the readies from the first aclk edge that sees the
  // pin low until one edge after its delayed copy rises, so a one-cycle
  // pulse between two aclk edges is still seen.
  logic core_hold;
  logic running;

  assign core_hold = ~rst_n | ~reset_copy | ~reset_delayed;
  assign running   = aresetn & register_reset_copy;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic read_take;
  logic read_pending;

  assign read_take    = axi_arvalid & axi_arready & aresetn;
  assign read_pending = read_take | (axi_rvalid & ~axi_rready);

  logic        read_known;
  logic [31:0] read_value;

  always_comb begin
    read_known = axi_araddr[7:4] == 4'd0;
    case (axi_araddr[3:2])
      CTRL:      read_value = {31'd0, ctrl_enable};
      CLIP:      read_value = {27'd0, ctrl_clip};
      CODEWORDS: read_value = codewords;
      default:   read_value = corrected;
    endcase
    if (!read_known) begin
      read_value = 32'd0;
    end
  end

  logic read_error;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      axi_arready <= 1'b0;
    end else begin
      axi_arready <= ~read_pending & ~core_hold;
    end
  end

  always_ff @(posedge aclk) begin
    if (!running) begin
      axi_rvalid <= 1'b0;
      axi_rdata  <= 32'd0;
      read_error <= 1'b0;
    end else begin
      axi_rvalid <= read_pending;
      if (read_take) begin
        axi_rdata  <= read_value;
        read_error <= ~read_known;
      end
    end
  end

  assign axi_rresp = {read_error, 1'b0};

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic       address_take;
  logic       data_take;
  logic       address_held;
  logic       data_held;
  logic       write_now;
  logic       address_pending;
  logic       data_pending;
  logic       response_pending;
  logic       write_known;
  logic [1:0] write_index;
  logic [4:0] write_data;
  logic       write_strobe;

  assign address_take     = axi_awvalid & axi_awready & aresetn;
  assign data_take        = axi_wvalid & axi_wready & aresetn;
  assign write_now        = address_held & data_held & running;
  assign address_pending  = address_take | (address_held & ~write_now);
  assign data_pending     = data_take | (data_held & ~write_now);
  assign response_pending = write_now | (axi_bvalid & ~axi_bready);

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin
      axi_awready <= ~address_pending & ~response_pending & ~core_hold;
      axi_wready  <= ~data_pending & ~response_pending & ~core_hold;
    end
  end

  logic write_error;

  always_ff @(posedge aclk) begin
    if (!running) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      axi_bvalid   <= 1'b0;
      write_error  <= 1'b0;
    end else begin
      address_held <= address_pending;
      data_held    <= data_pending;
      axi_bvalid   <= response_pending;
      if (write_now) begin
        write_error <= ~write_known;
      end
    end
  end

  assign axi_bresp = {write_error, 1'b0};

  always_ff @(posedge aclk) begin
    if (address_take) begin
      write_known <= axi_awaddr[7:4] == 4'd0;
      write_index <= axi_awaddr[3:2];
    end
    if (data_take) begin
      write_data   <= axi_wdata[4:0];
      write_strobe <= axi_wstrb[0];
    end
  end

  // --------------------------------------------------------------------------
  // CTRL and CLIP
  // --------------------------------------------------------------------------

  logic register_clk;
  logic ctrl_write;
  logic clip_write;

  assign ctrl_write = write_now & write_known & write_strobe & (write_index == CTRL);
  assign clip_write = write_now & write_known & write_strobe & (write_index == CLIP);

  ifec_clock_gate u_register_gate (
    .clk       (aclk),
    .enable    (ctrl_write | clip_write | ~register_reset_copy),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!register_reset_copy) begin
      ctrl_enable <= 1'b1;
      ctrl_clip   <= 5'd31;
    end else begin
      if (ctrl_write) begin
        ctrl_enable <= write_data[0];
      end
      if (clip_write) begin
        ctrl_clip <= (write_data == 5'd0) ? 5'd1 : write_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter clears
  // --------------------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (!register_reset_copy) begin
      clear_codewords <= 1'b0;
      clear_corrected <= 1'b0;
    end else begin
      clear_codewords <= write_now & write_known & (write_index == CODEWORDS);
      clear_corrected <= write_now & write_known & (write_index == CORRECTED);
    end
  end

endmodule
