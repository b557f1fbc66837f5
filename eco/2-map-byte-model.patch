--- a/model/octa_model_pkg.sv
+++ b/model/octa_model_pkg.sv
@@ -212,10 +212,13 @@
 
   // map
 
+  // 0 means masked to the host, so a kept pixel that rounds to 0 reads 1
   function automatic bit [7:0] map_byte(int correlation_sum, int structure_sum, int noise_floor);
+    int value;
     if (structure_sum < 3 * noise_floor)
       return 8'd0;
-    return 8'((85 * (49152 - correlation_sum) + 8192) >> 14);
+    value = (85 * (49152 - correlation_sum) + 8192) >> 14;
+    return value == 0 ? 8'd1 : 8'(value);
   endfunction
 
   class octa_block_model;
--- a/tests/model/octa_model_check.sv
+++ b/tests/model/octa_model_check.sv
@@ -76,11 +76,15 @@
 
   task automatic check_map_bytes();
     aline_t line;
-    expect_equal("byte, full correlation", map_byte(49152, 100, 0), 0);
+    expect_equal("byte, full correlation", map_byte(49152, 100, 0), 1);
+    expect_equal("byte, 96 counts below full correlation", map_byte(49056, 100, 0), 1);
+    expect_equal("byte, 97 counts below full correlation", map_byte(49055, 100, 0), 1);
     expect_equal("byte, no correlation", map_byte(0, 100, 0), 255);
     expect_equal("byte, half correlation", map_byte(24576, 100, 0), 128);
     expect_equal("byte, structure below 3F", map_byte(0, 101, 34), 0);
     expect_equal("byte, structure at 3F", map_byte(0, 102, 34), 255);
+    expect_equal("byte, full correlation below 3F", map_byte(49152, 101, 34), 0);
+    expect_equal("byte, full correlation at 3F", map_byte(49152, 102, 34), 1);
 
     foreach (line[depth])
       line[depth] = flat_pixel(1000);
