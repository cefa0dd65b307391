// =============================================================================
// ifec_reset_x_tb.sv: control state known after reset from all X
// =============================================================================

`timescale 1ns / 1ps

// The level's top module. Each level has the ports of ifec, and a top with
// no entry below stops the build on an undefined macro.
`ifndef IFEC_RESET_TOP
`define IFEC_RESET_TOP ifec
`endif

`define IFEC_RESET_UNITS_ifec   32
`define IFEC_RESET_UNITS_ifec64 64
`define IFEC_RESET_UNITS(top) `IFEC_RESET_UNITS_``top

module ifec_reset_x_tb;

  localparam realtime PERIOD       = 10ns;
  localparam int      RESET_CYCLES = 8;
  localparam int      IDLE_CYCLES  = 32;
  localparam int      PAIRS        = 31;
  localparam int      OUTPUT_PAIRS = 28;
  localparam int      STRAY_PAIRS  = 40;
  localparam int      TIME_LIMIT   = 1000;

  // A section takes two cycles at 32 units and one at 64. The latency from
  // pair 30 to the first output pair is then 65 or 37 cycles.
  localparam int      ACS_UNITS      = `IFEC_RESET_UNITS(`IFEC_RESET_TOP);
  localparam int      SECTION_CYCLES = 64 / ACS_UNITS;
  localparam int      PAIR_SPACING   = SECTION_CYCLES;
  localparam int      LATENCY        = 9 + 28 * SECTION_CYCLES;

  // Up to the last output pair, then a margin in which any extra output pair
  // is still counted
  localparam int      DRAIN_MARGIN   = 28;
  localparam int      DRAIN_CYCLES   = LATENCY + OUTPUT_PAIRS - 1 + DRAIN_MARGIN;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Nothing is given a start value. Data inputs stay X while their valid is
  // low, because the ports must ignore them then.
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        in_valid;
  logic        in_start;
  logic [3:0]  in_llr0;
  logic [3:0]  in_llr1;
  logic        axi_awvalid;
  logic [7:0]  axi_awaddr;
  logic        axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bready;
  logic        axi_arvalid;
  logic [7:0]  axi_araddr;
  logic        axi_rready;
  logic        scan_en;
  logic [15:0] scan_in;

  wire         out_valid;
  wire         out_start;
  wire  [5:0]  out_llr0;
  wire  [5:0]  out_llr1;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire  [15:0] scan_out;

  `IFEC_RESET_TOP dut (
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

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks change in one time step, so aclk rises with every second
  // rising edge of clk and no delta race appears between the domains.
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk  = 1'b1;
      aclk = ~aclk;
      #(PERIOD / 2);
      clk  = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------

  bit      checking = 1'b0;
  int      samples  = 0;
  int      pairs    = 0;
  int      starts   = 0;
  int      unknown  [string];
  realtime first    [string];
  string   seen     [string];

  function automatic void sample(string name, bit is_unknown, string text);
    if (!unknown.exists(name)) unknown[name] = 0;
    if (is_unknown) begin
      if (unknown[name] == 0) begin
        first[name] = $realtime;
        seen[name]  = text;
      end
      unknown[name]++;
    end
  endfunction

  // scan_out is left out: once the chains are stitched it shows the last flop
  // of a chain, often a datapath register with no reset, and it is defined
  // only while scan_en is 1
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      sample("out_valid",   $isunknown(out_valid),   $sformatf("%b", out_valid));
      sample("out_start",   $isunknown(out_start),   $sformatf("%b", out_start));
      sample("axi_awready", $isunknown(axi_awready), $sformatf("%b", axi_awready));
      sample("axi_wready",  $isunknown(axi_wready),  $sformatf("%b", axi_wready));
      sample("axi_bvalid",  $isunknown(axi_bvalid),  $sformatf("%b", axi_bvalid));
      sample("axi_bresp",   $isunknown(axi_bresp),   $sformatf("%b", axi_bresp));
      sample("axi_arready", $isunknown(axi_arready), $sformatf("%b", axi_arready));
      sample("axi_rvalid",  $isunknown(axi_rvalid),  $sformatf("%b", axi_rvalid));
      sample("axi_rresp",   $isunknown(axi_rresp),   $sformatf("%b", axi_rresp));
      sample("out_llr0",    out_valid === 1'b1 && $isunknown(out_llr0), $sformatf("%b", out_llr0));
      sample("out_llr1",    out_valid === 1'b1 && $isunknown(out_llr1), $sformatf("%b", out_llr1));
      if (out_valid === 1'b1) pairs++;
      if (out_valid === 1'b1 && out_start === 1'b1) starts++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  // Handshakes are driven and sampled at the falling edge of aclk, half a
  // cycle away from the edge that takes them.
  string waiting = "the reset";

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    @(negedge aclk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    waiting     = "axi_arready";
    while (axi_arready !== 1'b1) @(negedge aclk);

    @(negedge aclk);
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    waiting     = "axi_rvalid";
    while (axi_rvalid !== 1'b1) @(negedge aclk);

    data     = axi_rdata;
    response = axi_rresp;
    @(negedge aclk);
    axi_rready = 1'b0;
    waiting    = "the idle cycles";
  endtask

  // ---------------------------------------------------------------------------
  // Input stream
  // ---------------------------------------------------------------------------

  // A register of the codeword control that misses its reset shows only once
  // pairs arrive, so the reset is followed by pairs with no codeword open,
  // which must be ignored, and by one whole codeword. Pairs come at the
  // closest spacing, two cycles apart at 32 units and in every cycle at 64.
  task automatic send_pair(input logic start, input logic [3:0] llr0, input logic [3:0] llr1);
    in_valid = 1'b1;
    in_start = start;
    in_llr0  = llr0;
    in_llr1  = llr1;
    @(negedge clk);
    in_valid = 1'b0;
    in_start = 1'bx;
    in_llr0  = 'x;
    in_llr1  = 'x;
    repeat (PAIR_SPACING - 1) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  typedef struct {
    string       name;
    logic [7:0]  address;
    logic [31:0] value;
  } register_t;

  register_t registers [4] = '{
    '{"CTRL",      8'h00, 32'd1},
    '{"CLIP",      8'h04, 32'd31},
    '{"CODEWORDS", 8'h08, 32'd0},
    '{"CORRECTED", 8'h0C, 32'd0}
  };

  int faults = 0;

  task automatic expect_register(input register_t register);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(register.address, data, response);
    $display("reset_x: %s reads 0x%08h, 0x%08h expected, response %0d", register.name, data,
             register.value, response);
    if (data !== register.value || response !== 2'd0) begin
      $error("%s reads 0x%08h with response %b", register.name, data, response);
      faults++;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n       = 1'b0;
    aresetn     = 1'b0;
    in_valid    = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // Both resets low, checked over the last aclk cycle of the reset
    repeat (RESET_CYCLES - 1) @(negedge aclk);
    checking = 1'b1;
    @(negedge aclk);
    rst_n   = 1'b1;
    aresetn = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // Reset values through the AXI4-Lite port
    foreach (registers[i]) expect_register(registers[i]);

    // Stray pairs, then one codeword that comes out whole and is counted
    waiting = "the stray pairs";
    for (int k = 0; k < STRAY_PAIRS; k++) send_pair(1'b0, 4'(k), 4'(~k));
    if (pairs != 0) begin
      $error("%0d output pairs from pairs with no codeword open", pairs);
      faults++;
    end
    waiting = "the codeword";
    for (int k = 0; k < PAIRS; k++) send_pair(k == 0, 4'(3 * k + 1), 4'(5 * k + 2));
    waiting = "the decoded codeword";
    repeat (DRAIN_CYCLES) @(negedge clk);
    $display("reset_x: %0d output pairs with %0d starts, %0d and 1 expected", pairs, starts,
             OUTPUT_PAIRS);
    if (pairs != OUTPUT_PAIRS || starts != 1) begin
      $error("the codeword gave %0d output pairs with %0d starts", pairs, starts);
      faults++;
    end
    expect_register('{"CODEWORDS", 8'h08, 32'd1});

    repeat (IDLE_CYCLES) @(negedge clk);
    checking = 1'b0;

    if (samples == 0) begin
      $error("no output was sampled");
      faults++;
    end
    foreach (unknown[name]) begin
      if (unknown[name] != 0) begin
        $error("%s is unknown in %0d of %0d clk cycles, first %s at %0t", name, unknown[name],
               samples, seen[name], first[name]);
        faults++;
      end
    end
    $display("reset_x: %0d outputs checked in %0d clk cycles, %0d faults", unknown.num(), samples,
             faults);
    if (faults != 0) $fatal(1, "reset_x: FAIL");
    $display("reset_x: PASS");
    $finish;
  end

  initial begin
    #(PERIOD * TIME_LIMIT);
    $fatal(1, "reset_x: time-out after %0d clk cycles, waiting for %s", TIME_LIMIT, waiting);
  end

endmodule
