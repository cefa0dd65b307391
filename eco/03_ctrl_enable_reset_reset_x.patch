Change request of release 2.1 in the four-state reset check: CTRL reads 0
after the resets, and the bench writes ENABLE = 1 before the stray pairs
and the codeword, whose checks stay as they were.

--- a/tests/reset_x/ifec_reset_x_tb.sv
+++ b/tests/reset_x/ifec_reset_x_tb.sv
@@ -204,6 +204,37 @@
     waiting    = "the idle cycles";
   endtask
 
+  // The address and the data are offered together, and each valid falls once
+  // its ready has been seen
+  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
+    logic address_taken;
+    logic data_taken;
+    @(negedge aclk);
+    axi_awaddr  = address;
+    axi_awvalid = 1'b1;
+    axi_wdata   = value;
+    axi_wstrb   = 4'hF;
+    axi_wvalid  = 1'b1;
+    axi_bready  = 1'b1;
+    waiting     = "axi_awready and axi_wready";
+    while (axi_awvalid || axi_wvalid) begin
+      address_taken = axi_awvalid && axi_awready === 1'b1;
+      data_taken    = axi_wvalid && axi_wready === 1'b1;
+      @(negedge aclk);
+      if (address_taken) axi_awvalid = 1'b0;
+      if (data_taken) axi_wvalid = 1'b0;
+    end
+    axi_awaddr = 'x;
+    axi_wdata  = 'x;
+    axi_wstrb  = 'x;
+
+    waiting = "axi_bvalid";
+    while (axi_bvalid !== 1'b1) @(negedge aclk);
+    @(negedge aclk);
+    axi_bready = 1'b0;
+    waiting    = "the idle cycles";
+  endtask
+
   // ---------------------------------------------------------------------------
   // Input stream
   // ---------------------------------------------------------------------------
@@ -236,7 +267,7 @@
   } register_t;
 
   register_t registers [4] = '{
-    '{"CTRL",      8'h00, 32'd1},
+    '{"CTRL",      8'h00, 32'd0},
     '{"CLIP",      8'h04, 32'd31},
     '{"CODEWORDS", 8'h08, 32'd0},
     '{"CORRECTED", 8'h0C, 32'd0}
@@ -281,6 +312,10 @@
     // Reset values through the AXI4-Lite port
     foreach (registers[i]) expect_register(registers[i]);
 
+    // CTRL.ENABLE resets to 0, so the slice is enabled before the traffic
+    write_register(8'h00, 32'd1);
+    expect_register('{"CTRL", 8'h00, 32'd1});
+
     // Stray pairs, then one codeword that comes out whole and is counted
     waiting = "the stray pairs";
     for (int k = 0; k < STRAY_PAIRS; k++) send_pair(1'b0, 4'(k), 4'(~k));
