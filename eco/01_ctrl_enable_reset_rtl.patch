Change request of release 2.1: CTRL.ENABLE resets to 0, so that a slice
stays idle after aresetn until software enables it. Nothing else changes.

--- a/rtl/ifec_regs.sv
+++ b/rtl/ifec_regs.sv
@@ -196,7 +196,7 @@
 
   always_ff @(posedge register_clk) begin
     if (!register_reset_copy) begin
-      ctrl_enable <= 1'b1;
+      ctrl_enable <= 1'b0;
       ctrl_clip   <= 5'd31;
     end else begin
       if (ctrl_write) begin
