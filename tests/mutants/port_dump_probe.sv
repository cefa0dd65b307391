// =============================================================================
// port_dump_probe.sv: every port of ifec_fast, twice a clk cycle
// =============================================================================

`timescale 1ns / 1ps

module port_dump_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_start,
  input logic [3:0]  in_llr0,
  input logic [3:0]  in_llr1,
  input logic        out_valid,
  input logic        out_start,
  input logic [5:0]  out_llr0,
  input logic [5:0]  out_llr1,
  input logic        aclk,
  input logic        aresetn,
  input logic        axi_awvalid,
  input logic        axi_awready,
  input logic [7:0]  axi_awaddr,
  input logic        axi_wvalid,
  input logic        axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0]  axi_wstrb,
  input logic        axi_bvalid,
  input logic        axi_bready,
  input logic [1:0]  axi_bresp,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic [7:0]  axi_araddr,
  input logic        axi_rvalid,
  input logic        axi_rready,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp,
  input logic        scan_en,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out,

  // Registers next to the mutated lines, read once before any edge
  input logic [63:0] forward_valid,
  input logic [6:0]  forward_metric17,
  input logic [4:0]  loaded_section,
  input logic [31:0] held,
  input logic [13:0] output_top
);

  string path;
  int    dump;
  int    cycle;

  initial begin
    if (!$value$plusargs("port_dump=%s", path)) $fatal(1, "port_dump: no +port_dump=FILE");
    dump = $fopen(path, "w");
    if (dump == 0) $fatal(1, "port_dump: cannot open %s", path);
    #0.001;
    $fdisplay(dump, "start %b %b %b %b %b", forward_valid, forward_metric17, loaded_section, held,
              output_top);
    $fdisplay(dump, "ports out_valid out_start out_llr0 out_llr1 axi_awready axi_wready axi_bvalid",
              " axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp scan_out",
              " | rst_n aresetn in_valid in_start in_llr0 in_llr1 axi_awvalid axi_awaddr",
              " axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready",
              " scan_en scan_in");
  end

  // Values at the end of the time step of each edge, after the registers and
  // the bench's own drives have settled
  always @(posedge clk or negedge clk) begin
    cycle <= cycle + clk;
    $fstrobe(dump, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b | %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b",
             cycle, clk, out_valid, out_start, out_llr0, out_llr1, axi_awready, axi_wready,
             axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, scan_out,
             rst_n, aresetn, in_valid, in_start, in_llr0, in_llr1, axi_awvalid, axi_awaddr,
             axi_wvalid, axi_wdata, axi_wstrb, axi_bready, axi_arvalid, axi_araddr, axi_rready,
             scan_en, scan_in);
  end

  final $fclose(dump);

endmodule

bind ifec_fast port_dump_probe port_dump (
  .forward_valid    (u_ifec.u_forward.valid),
  .forward_metric17 (u_ifec.u_forward.metric[17]),
  .loaded_section   (u_ifec.u_control.loaded_section),
  .held             (u_ifec.u_combine.g_half_merge.held),
  .output_top       (u_ifec.u_output.top[0]),
  .*
);
