--- a/rtl/map_accum.sv
+++ b/rtl/map_accum.sv
@@ -218,16 +218,20 @@
 
   assign bist_rdata = {map_rdata_hi, map_rdata_lo};
 
-  // map byte: 0 below three times the noise floor, else 255 x (1 - c / 49,152) rounded
+  // map byte: 0 below three times the noise floor, else 255 x (1 - c / 49,152) rounded, and at least 1
   logic [31:0] readout_word;
   logic        byte_valid;
   logic        byte_keep;
   logic [15:0] byte_headroom;
   logic [7:0]  byte_value;
+  logic [7:0]  byte_shown;
 
   assign readout_word = readout_high[2] ? map_rdata_hi : map_rdata_lo;
   assign byte_value = 8'((23'(byte_headroom) * 23'd85 + 23'd8192) >> 14);
 
+  // the host reads 0 as masked, so a kept pixel that rounds to 0 reads 1
+  assign byte_shown = byte_value == 8'd0 ? 8'd1 : byte_value;
+
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       byte_valid <= 1'b0;
@@ -243,7 +247,7 @@
       end
       fifo_write <= byte_valid;
       if (byte_valid)
-        fifo_data <= byte_keep ? byte_value : 8'd0;
+        fifo_data <= byte_keep ? byte_shown : 8'd0;
     end
   end
 
