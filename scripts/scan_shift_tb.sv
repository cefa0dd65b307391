// =============================================================================
// scan_shift_tb.sv: shift a pattern through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int      CHAINS     = 16;
  localparam int      CHECK_BITS = 64;
  localparam realtime PERIOD     = 10ns;

  logic              clk     = 1'b0;
  logic              aclk    = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open. The clock gates see scan_en, so an unknown
  // enable still passes the clock.
  ifec dut (
    .clk      (clk),
    .aclk     (aclk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk  = ~clk;
  always #(PERIOD / 2) aclk = ~aclk;

  // ---------------------------------------------------------------------------
  // Chain lengths from the stitch report
  // ---------------------------------------------------------------------------

  int    length [CHAINS];
  string clock  [CHAINS];

  task automatic read_report(input string path);
    int    file;
    int    chain;
    int    bits;
    string line;
    string name;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain report %s", path);
    foreach (length[i]) length[i] = -1;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %s %d", chain, name, bits) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = bits;
        clock[chain]  = name;
      end
    end
    $fclose(file);
    foreach (length[i])
      if (length[i] < 1) $fatal(1, "the chain report %s has no length for chain %0d", path, i);
  endtask

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Every SDFH stores SI and drives QN, so a chain of odd length hands out
  // the complement of what went in.
  bit          sent     [CHAINS][$];
  int unsigned state    [CHAINS];
  int          errors   [CHAINS];
  int          checked  [CHAINS];
  int          longest;
  int          failed;
  string       report;

  initial begin
    if (!$value$plusargs("scan_report=%s", report)) $fatal(1, "+scan_report=FILE is missing");
    read_report(report);

    longest = 0;
    foreach (length[i]) begin
      if (length[i] > longest) longest = length[i];
      state[i]   = 32'h9e37_79b9 + i;
      errors[i]  = 0;
      checked[i] = 0;
    end

    for (int cycle = 0; cycle < longest + CHECK_BITS; cycle++) begin
      @(negedge clk);
      foreach (length[i]) begin
        if (cycle >= length[i]) begin
          logic expected;
          expected = sent[i][cycle - length[i]] ^ length[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (errors[i] == 0)
              $display("chain %0d (%s, %0d flops): scan_out[%0d] is %b after %0d shifts, %b expected",
                       i, clock[i], length[i], i, scan_out[i], cycle, expected);
            errors[i]++;
          end
        end
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        sent[i].push_back(state[i][0]);
        scan_in[i] = state[i][0];
      end
    end

    failed = 0;
    foreach (length[i]) begin
      $display("chain %2d  %s  %0d flops  %0d bits checked  %s", i, clock[i], length[i],
               checked[i], errors[i] ? $sformatf("FAIL (%0d wrong)", errors[i]) : "pass");
      if (errors[i]) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $fatal(1, "%0d scan chains are broken", failed);
    $finish;
  end

endmodule
