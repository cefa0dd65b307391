Change request of release 2.1: the bench's register model takes CTRL.ENABLE
to 0 at aresetn. Every run but axi and register_reset writes ENABLE = 1 in
the first aclk cycle after the resets; those two read CTRL there. The
register_reset run adds starts at the reset value, the start edge against
the enabling write, aresetn within an enabled word and the start edge
against E'. core_reset reads CTRL beside CLIP after a core reset.

--- a/tb/ifec_tb.sv
+++ b/tb/ifec_tb.sv
@@ -16,6 +16,7 @@
   localparam int OUTPUT_PAIRS  = 28;
   localparam int LATENCY_LIMIT = 71;
   localparam int CLIP_RESET    = 31;
+  localparam bit ENABLE_RESET  = 1'b0;
   localparam int RING_SIZE     = 4;
   localparam int MAX_EDGES     = 1 << 17;
   localparam int CLEAR_CHOICES = 3;
@@ -186,7 +187,7 @@
   // ---------------------------------------------------------------------------
 
   // CTRL.ENABLE and CLIP as the decoder sees them
-  bit        reg_enable      = 1'b1;
+  bit        reg_enable      = ENABLE_RESET;
   int        reg_clip        = CLIP_RESET;
 
   bit        model_took_last = 1'b0;
@@ -465,7 +466,7 @@
 
     // CTRL and CLIP follow the registered copy of aresetn
     if (!aresetn_last) begin
-      reg_enable = 1'b1;
+      reg_enable = ENABLE_RESET;
       reg_clip   = CLIP_RESET;
     end
 
@@ -1306,7 +1307,10 @@
             axi_read(read_address, 0, (length == 1) ? 3 : 0);
             axi_write(write_address, $urandom, 4'($urandom), 0, 0, 0);
           join
-          if (trial % 3 == 0) read_reg(ADDR_CLIP);
+          if (trial % 3 == 0) begin
+            read_reg(ADDR_CLIP);
+            read_reg(ADDR_CTRL);
+          end
         end
       join
       drain();
@@ -1353,13 +1357,86 @@
     stream_busy = 1'b0;
   endtask
 
+  // Sets an aresetn window of the given aclk cycles, E' the first aclk edge
+  // at least the given clk edges ahead, and returns E'
+  function automatic int register_reset_pulse(int ahead, int length);
+    int reset_edge;
+    reset_edge = edge_count + ahead;
+    if (reset_edge % 2 == 0) reset_edge++;
+    register_reset_begin = reset_edge;
+    register_reset_end   = reset_edge + 2 * length;
+    return reset_edge;
+  endfunction
+
   task automatic test_register_reset();
+    codeword_t  channel;
     int         length;
     int         offset;
     int         reset_edge;
+    int         write_edge;
+    int         cut [4];
     logic [7:0] address;
-    min_pairs = 12 * OUTPUT_PAIRS;
-    min_reads = 20;
+    cut       = '{1, 12, 29, 64};
+    min_pairs = 26 * OUTPUT_PAIRS;
+    min_reads = 40;
+
+    // Starts at the reset value: no output, no count
+    read_reg(ADDR_CLIP);
+    noisy_word(channel, 3.0, 1.6);
+    send_word(channel, PAIR_SPACING);
+    quiet_counter_check();
+    read_reg(ADDR_CTRL);
+
+    // Start edge against the enabling write after aresetn
+    for (offset = -1; offset <= 2; offset++) begin
+      void'(register_reset_pulse(5, 1 + (offset & 1)));
+      wait_edge(register_reset_end + 1);
+      write_edge = next_write_edge();
+      noisy_word(channel, 3.0, 1.6);
+      fork
+        write_reg(ADDR_CTRL, 32'h1);
+        begin
+          wait_edge(write_edge + offset - 1);
+          send_word(channel, PAIR_SPACING);
+        end
+      join
+      quiet_counter_check();
+    end
+
+    // aresetn within a word taken while enabled: the word runs to its end
+    // with its CLIP, and later starts are dropped until ENABLE is written
+    foreach (cut[i]) begin
+      write_reg(ADDR_CLIP, 3 + i);
+      write_reg(ADDR_CTRL, 32'h1);
+      noisy_word(channel, 3.0, 1.6);
+      void'(register_reset_pulse(2 + cut[i] * PAIR_SPACING, 1 + i % 3));
+      fork
+        send_word(channel, PAIR_SPACING);
+        begin
+          wait_edge(register_reset_end + 1);
+          read_reg(ADDR_CTRL);
+          read_reg(ADDR_CLIP);
+        end
+      join
+      noisy_word(channel, 3.0, 1.6);
+      send_word(channel, PAIR_SPACING);
+      quiet_counter_check();
+      write_reg(ADDR_CTRL, 32'h1);
+      noisy_word(channel, 3.0, 1.6);
+      send_word(channel, PAIR_SPACING);
+    end
+    drain();
+
+    // Start edge against E': starts up to the aclk edge after E' see ENABLE 1
+    for (offset = -1; offset <= 4; offset++) begin
+      write_reg(ADDR_CTRL, 32'h1);
+      reset_edge = register_reset_pulse(6, 1);
+      noisy_word(channel, 3.0, 1.6);
+      wait_edge(reset_edge + offset - 1);
+      send_word(channel, PAIR_SPACING);
+    end
+    drain();
+    write_reg(ADDR_CTRL, 32'h1);
 
     background_stream = 1'b1;
     fork
@@ -1412,10 +1489,11 @@
     axi_write(ADDR_CLIP, 32'd12, 4'hF, 0, 0, 8);
     read_reg(ADDR_CLIP);
     read_reg(ADDR_CTRL);
+    write_reg(ADDR_CTRL, 32'h1);
 
     // The random waits above can end the trials before enough codewords have
     // gone in, so the stream runs on until the pair count can be met
-    while (words_completed < 12) wait_cycles(1);
+    while (words_completed * OUTPUT_PAIRS < min_pairs) wait_cycles(1);
 
     background_stream = 1'b0;
     drain();
@@ -1632,7 +1710,11 @@
       default:          fail({"unknown test ", test_name});
     endcase
 
+    // First aclk cycle after the resets. CTRL.ENABLE resets to 0, and the runs
+    // other than axi and register_reset enable the decoder here.
     wait_edge(register_reset_end + 1);
+    if (test_name == "axi" || test_name == "register_reset") read_reg(ADDR_CTRL);
+    else write_reg(ADDR_CTRL, 32'h1);
     stream_idle(2);
 
     case (test_name)
