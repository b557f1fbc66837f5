--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -314,9 +314,11 @@
 depth, then A-lines 1, 2 and 3, one byte per pixel, into the 16-entry core-to-link map FIFO.
 With correlation sum c, structure sum t and the ring's noise floor F (14 bits), the byte is
 
-   0 if t < 3F, else (85 x (49,152 - c) + 8,192) >> 14
+   0 if t < 3F, else max(1, (85 x (49,152 - c) + 8,192) >> 14)
 
-which is 255 x (1 - c / (12 x 4096)) rounded, since 255/49,152 = 85/16,384. A byte leaves on
+which is 255 x (1 - c / (12 x 4096)) rounded, since 255/49,152 = 85/16,384. A kept pixel never
+reads 0, because the host reads 0 as masked: one whose value rounds to 0 (c above 49,055) reads 1.
+A byte leaves on
 ``map_data`` with ``map_valid`` on the first link clock edge at which the FIFO is not empty, so
 the 1,024 bytes take 1,024 link cycles (about 2,408 core cycles). The readout window, from the
 end of pair 2 to the start of pair 0 of the next block, is about 6,400 core cycles.
