Counter test of the core reset: a one-cycle rst_n at the edge E that loads
an output pair (the last pair, 27, or pair 14), with word B started at both
clk parities so that E falls once between aclk edges. A read of CODEWORDS
or CORRECTED taken at the first aclk edge at or after E must return the
counts from before the reset, without the pair that E keeps from the
outputs (interface specification, section 4.1). The bench is frozen, so the
test is a patch: make applies it to the patched copy of the sources, and
make check-core-reset applies it alone to a copy of the bench and runs the
core_reset test on the frozen RTL of a level.

--- a/tb/ifec_tb.sv
+++ b/tb/ifec_tb.sv
@@ -1248,6 +1248,18 @@
   // Core reset alone
   // ---------------------------------------------------------------------------
 
+  // Corrected information bits in output pairs first to last-1 of a word
+  function automatic int corrected_bits(input codeword_t channel, input int first,
+                                        input int last);
+    soft_t llr;
+    int    total;
+    decode(channel, llr);
+    total = 0;
+    for (int i = 2 * first; i < 2 * last; i++)
+      if (decision(llr[i]) != decision(clamp(channel[i+PARITY_BITS]))) total++;
+    return total;
+  endfunction
+
   task automatic test_core_reset();
     codeword_t channel;
     codeword_t cut_word;
@@ -1256,6 +1268,15 @@
     int        reset_edge;
     int        pair_index;
     int        word_start;
+    int        cut_pair;
+    int        draws;
+    int        starts_seen;
+    int        first_pair_edge;
+    int        read_take_edge;
+    bit        between_aclk;
+    logic [31:0] base_codewords;
+    logic [31:0] base_corrected;
+    logic [31:0] expected_count;
     logic [7:0] read_address;
     logic [7:0] write_address;
     min_pairs = 16 * OUTPUT_PAIRS;
@@ -1335,6 +1356,97 @@
       end
     join
     drain();
+
+    // One-cycle pulse at the load of an output pair
+    //
+    // E is placed at the edge that loads pair cut_pair of word B, found from
+    // B's first output pair. Each case runs with B started at both clk
+    // parities, so that E falls once between aclk edges. A read taken at the
+    // first aclk edge at or after E must return the counts from before the
+    // reset, which hold word A and the pairs of B sent before E.
+    between_aclk = 1'b0;
+    for (int run = 0; run < 6; run++) begin
+      cut_pair     = (run < 4) ? OUTPUT_PAIRS - 1 : OUTPUT_PAIRS / 2;
+      read_address = (run < 2) ? ADDR_CODEWORDS : ADDR_CORRECTED;
+
+      // Counts before word A
+      read_reg(ADDR_CODEWORDS);
+      base_codewords = read_observed;
+      read_reg(ADDR_CORRECTED);
+      base_corrected = read_observed;
+
+      // Word B corrects bits before and in the cut pair
+      draws = 0;
+      do begin
+        noisy_word(cut_word, 3.0, 2.0);
+        draws++;
+      end while (draws < 1000 && (corrected_bits(cut_word, cut_pair, cut_pair + 1) == 0
+                                  || corrected_bits(cut_word, 0, cut_pair) == 0));
+      if (corrected_bits(cut_word, cut_pair, cut_pair + 1) == 0
+          || corrected_bits(cut_word, 0, cut_pair) == 0) begin
+        fail($sformatf("no word with corrected bits in pair %0d", cut_pair));
+        continue;
+      end
+
+      // Words A and B back to back, B started at an even or odd edge
+      noisy_word(channel, 3.0, 1.6);
+      starts_seen = 0;
+      fork
+        begin
+          send_word(channel, PAIR_SPACING);
+          if ((edge_count + 1) % 2 != run % 2) stream_idle(1);
+          send_word(cut_word, PAIR_SPACING);
+          stream_idle(1);
+        end
+        begin
+          while (starts_seen < 2 && edge_count < watchdog_edges) begin
+            @(negedge clk);
+            if (out_valid === 1'b1 && out_start === 1'b1) starts_seen++;
+          end
+        end
+      join
+      if (starts_seen < 2) begin
+        fail("first output pair of word B never seen");
+        continue;
+      end
+      first_pair_edge = edge_count;
+
+      if (read_address == ADDR_CODEWORDS) expected_count = base_codewords + 32'd1;
+      else
+        expected_count = base_corrected + 32'(corrected_bits(channel, 0, OUTPUT_PAIRS))
+                         + 32'(corrected_bits(cut_word, 0, cut_pair));
+
+      // Pulse at E, read at the first aclk edge (odd) at or after E
+      reset_edge       = first_pair_edge + cut_pair;
+      core_reset_begin = reset_edge;
+      core_reset_end   = reset_edge + 1;
+      read_take_edge   = (reset_edge % 2 == 1) ? reset_edge : reset_edge + 1;
+      if (reset_edge % 2 == 0) between_aclk = 1'b1;
+
+      wait_edge(reset_edge - 1);
+      if (out_valid !== 1'b1)
+        fail($sformatf("pair %0d of word B not sent before E at edge %0d", cut_pair - 1,
+                       reset_edge));
+      wait_edge(read_take_edge - 1);
+      if (axi_arready !== 1'b1)
+        fail($sformatf("arready low ahead of aclk edge %0d after E at edge %0d",
+                       read_take_edge, reset_edge));
+      axi_read(read_address, 0, 0);
+      if (read_edge != read_take_edge)
+        fail($sformatf("read taken at edge %0d, expected %0d after E at edge %0d", read_edge,
+                       read_take_edge, reset_edge));
+      else if (read_observed !== expected_count)
+        fail($sformatf("%s read %0d at edge %0d after E at edge %0d on pair %0d, expected %0d",
+                       read_address == ADDR_CODEWORDS ? "CODEWORDS" : "CORRECTED",
+                       read_observed, read_edge, reset_edge, cut_pair, expected_count));
+      drain();
+
+      if (run % 2 == 1) begin
+        if (!between_aclk)
+          fail($sformatf("E never fell between aclk edges for pair %0d", cut_pair));
+        between_aclk = 1'b0;
+      end
+    end
   endtask
 
   // ---------------------------------------------------------------------------
