--- a/rtl/pass_ctrl.sv
+++ b/rtl/pass_ctrl.sv
@@ -179,8 +179,12 @@
     end
   end
 
-  // buffer write request
+  // buffer write request. A word whose buffer a pass still reads is counted as usual but not written: it
+  // requests no SRAM write and no write of the buffer's line length or mean, and it sets overrun (store_busy,
+  // below the pair scheduling)
   logic        line_clear;
+  logic        store_busy;
+  logic        store_discard;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -190,8 +194,8 @@
       write_line <= '0;
       write_depth <= '0;
     end else begin
-      line_clear <= empty_line;
-      write_valid <= pixel_store;
+      line_clear <= empty_line && !store_busy;
+      write_valid <= pixel_store && !store_busy;
       write_buffer <= store_buffer;
       write_line <= store_line;
       write_depth <= store_depth;
@@ -390,6 +394,25 @@
     end
   end
 
+  // busy buffers. A pair reads its own buffer and the one before it, so of the three buffers only the one after
+  // the pair's is free of it. The running pass (from pass start to pass done, its lane phase included), the
+  // waiting pair and a pair that is due but not yet waiting (from arrival_q on) each keep their two buffers busy.
+  // The test takes the word's own store buffer, so that a line start that opens a new repeat is judged against
+  // the buffer that it opens
+  function automatic logic pair_reads(logic [1:0] pair_buffer, logic [1:0] buffer);
+    return buffer != (pair_buffer == 2'd2 ? 2'd0 : pair_buffer + 2'd1);
+  endfunction
+
+  always_comb begin
+    store_busy = (pass_state != PASS_IDLE && pair_reads(current_buffer, store_buffer))
+      || (waiting && pair_reads(waiting_buffer, store_buffer));
+    for (int stage = 0; stage < 3; stage++)
+      if (arrival_q[stage] && arrival_repeat_q[stage] != 2'd0 && pair_reads(arrival_buffer_q[stage], store_buffer))
+        store_busy = 1'b1;
+  end
+
+  assign store_discard = (pixel_store || empty_line) && store_busy;
+
   assign corr_clock_enable = corr_busy;
   assign lane_clock_enable = lane_busy;
   assign map_clock_enable = lane_busy || readout_busy;
@@ -828,13 +851,13 @@
     end
   end
 
-  // sticky status, kept over a restart
+  // sticky status, kept over a restart; overrun also marks a word that was not written into its busy buffer
   always_ff @(posedge clk or negedge flag_rst_n) begin
     if (!flag_rst_n) begin
       overrun <= 1'b0;
       line_length_error <= 1'b0;
     end else begin
-      overrun <= (overrun && !clear_flags) || overrun_event;
+      overrun <= (overrun && !clear_flags) || overrun_event || store_discard;
       line_length_error <= (line_length_error && !clear_flags) || short_line || long_line || empty_line;
     end
   end
