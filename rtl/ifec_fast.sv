// ============================================================================
// ifec_fast.sv: IFEC decoder slice of the 948.66 MHz grade
// ============================================================================

module ifec_fast (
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
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  ifec #(
    .ACS_UNITS (32)
  ) u_ifec (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_llr0     (in_llr0),
    .in_llr1     (in_llr1),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_llr0    (out_llr0),
    .out_llr1    (out_llr1),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
