--- a/tb/octa_tb.sv
+++ b/tb/octa_tb.sv
@@ -698,8 +698,10 @@
         run_link();
       end
       "ring": begin
-        watchdog(3000.0);
+        watchdog(6000.0);
         run_ring();
+        // busy buffers
+        run_busy_buffers();
       end
       "bist": begin
         watchdog(3000.0);
--- a/tb/octa_tb_runs.svh
+++ b/tb/octa_tb_runs.svh
@@ -387,11 +387,12 @@
 
   // survivors
 
-  // survivor 93: repeat 1 of a block whose repeat 0 has short A-lines writes the buffer of the previous
-  // block's repeat 2 while pair 2's pass still reads it, with no overrun. A write takes its sram's port
-  // from a read in the same cycle, and the lost read leaves the word of the read before it, so A-lines
-  // 0 and 1 of that repeat are flat and the loss is harmless. Repeat 1 is held until the lane pass is
-  // past A-line 0, so that none of its words is read back by the pass.
+  // survivor 93: repeat 1 of a block whose repeat 0 has short A-lines reaches the buffer of the previous
+  // block's repeat 2 while pair 2's pass still reads it. Its words there are counted but not written and
+  // raise overrun, so the flat block's map stays exact and the short block's map is not judged. A write
+  // that did reach that buffer would take its sram's port from a read in the same cycle, and the lost read
+  // would leave the word of the read before it, so A-lines 0 and 1 of that repeat are flat and repeat 1 is
+  // held until the lane pass is past A-line 0.
   localparam int FLAT_BLOCK = 2;
   localparam int FLAT_LEVEL = 1000;
   localparam int SHORT_PIXELS = 32;
@@ -413,6 +414,7 @@
         flat.set_level(2, aline, depth, FLAT_LEVEL);
     for (int aline = 0; aline < ALINES; aline++)
       next.sent_pixels[0][aline] = SHORT_PIXELS;
+    next.checked = 0;
     foreach (blocks[index])
       blocks[index].prepare(0);
     next.hold_word = next.start_word(1, 0);
@@ -428,8 +430,11 @@
     wait_word(next, next.hold_word + 1);
     release_time = $realtime;
     wait_maps(1200.0);
-    if (maps_checked - maps_before != 4)
-      fail($sformatf("%0d of 4 maps checked", maps_checked - maps_before));
+    if (maps_checked - maps_before != 3)
+      fail($sformatf("%0d of 3 maps checked", maps_checked - maps_before));
+    expect_map(next, "repeat 1 held");
+    ring_access(control(1, 0, 0));
+    expect_flags(1, 1, 0, 0, $sformatf("after repeat 1 of %s", next.name));
 
     // pair 2's pass has ended before the first byte of its map
     note($sformatf("repeat 1 of %s released %0.0f ns after %s arrived, its first map byte %0.0f ns after",
@@ -830,6 +835,169 @@
     expect_map(last, "after the overrun and a restart");
   endtask
 
+  // busy buffers
+
+  // Repeat 1 of a block whose repeat 0 is short meets the buffer that pair 2 of the block before still reads.
+  // A short repeat 0 of 256 words lets repeat 1 start about 940 link cycles before that pass ends at 7.5 ns, and
+  // the restart is loaded 700 words into the short block, inside that window at 7.5 ns and at 8.503 ns alike.
+  localparam int BUSY_SHORT_PIXELS = 32;
+  localparam int BUSY_RESTART_WORD = 700;
+  localparam int TAIL_PIXELS = 100;
+
+  task automatic core_clock(real period);
+    core_scale = period / core_period;
+  endtask
+
+  function automatic link_block full_block(string name);
+    link_block block;
+    block = tissue_block(name, 1.0, 2, 60);
+    block.prepare(0);
+    return block;
+  endfunction
+
+  function automatic link_block short_start_block(string name);
+    link_block block;
+    block = tissue_block(name, 1.0, 2, 60);
+    block.checked = 0;
+    for (int aline = 0; aline < ALINES; aline++)
+      block.sent_pixels[0][aline] = BUSY_SHORT_PIXELS;
+    block.prepare(0);
+    return block;
+  endfunction
+
+  // repeat 0 of three full A-lines and an empty A-line 3
+  function automatic link_block empty_end_block(string name);
+    link_block block;
+    block = tissue_block(name, 1.0, 2, 60);
+    block.checked = 0;
+    block.sent_pixels[0][3] = 0;
+    block.half_pixel[0][3] = 1;
+    block.prepare(0);
+    return block;
+  endfunction
+
+  // repeat 2 ends in a short A-line, so that its arrival comes with repeat 3's first entry, and repeat 3 has
+  // A-lines of one pixel
+  function automatic link_block tail_block(string name);
+    link_block block;
+    block = tissue_block(name, 1.0, 2, 60);
+    block.sent_pixels[2][3] = TAIL_PIXELS;
+    for (int aline = 0; aline < ALINES; aline++)
+      block.sent_pixels[3][aline] = 1;
+    block.prepare(0);
+    return block;
+  endfunction
+
+  // The block before the middle one keeps its map and the block after it is exact. The middle block's words
+  // that met a busy buffer were not written, so its map is not judged.
+  task automatic busy_stage(string name, real period, link_block middle);
+    link_block previous;
+    link_block later;
+    int falls;
+    int maps_before;
+    previous = full_block({name, "_previous"});
+    later = full_block({name, "_later"});
+
+    core_clock(period);
+    maps_before = maps_checked;
+    falls = stall_falls;
+    send(previous);
+    send(middle);
+    send(later);
+    wait_maps();
+    if (stall_falls != falls || stall_run != 0)
+      fail($sformatf("link_stall rose in %s at %0.3f ns", name, period));
+    expect_map(previous, name);
+    expect_map(middle, name);
+    expect_map(later, name);
+    if (maps_checked - maps_before != 2)
+      fail($sformatf("%0d of 2 maps checked in %s", maps_checked - maps_before, name));
+    ring_access(control(1, 0, 0, 0, 1));
+    expect_flags(1, 1, 0, 0, $sformatf("%s at %0.3f ns", name, period));
+  endtask
+
+  // A core soft reset loaded while repeat 1 of the short block is discarded abandons the map of the block before
+  // it together with its pass. The short block is sent again, and the block after it must be exact.
+  task automatic busy_restart_stage(real period);
+    link_block previous;
+    link_block middle;
+    link_block later;
+    int restarts_before;
+    previous = full_block("busy_restart_previous");
+    middle = short_start_block("busy_restart_short");
+    later = full_block("busy_restart_later");
+
+    core_clock(period);
+    send(previous);
+    send(middle);
+    send(later);
+    restarts_before = restarts;
+    access_at_word(previous, previous.words.size() + BUSY_RESTART_WORD, control(1, 1, 0));
+    if (!(send_queue.size() > 0 && send_queue[0] == middle && send_index > middle.start_word(1, 0)))
+      fail("stimulus: the core soft reset was not loaded during repeat 1 of the short block");
+    expect_stall_rise("core soft reset during a discard");
+    ring_access(control(1, 0, 0));
+    if (restarts == restarts_before)
+      fail("no restart of 32 link cycles (core soft reset during a discard)");
+    expect_stall_fall("core soft reset during a discard");
+    wait_maps();
+
+    // a byte of the previous map ahead of the restart would mean that its pass had ended
+    if (previous.received_count != 0 || previous.abandoned_bytes != 0)
+      fail("stimulus: the core soft reset came after pair 2 of block busy_restart_previous");
+    expect_map(later, "after a core soft reset during a discard");
+    ring_access(control(1, 0, 0, 0, 1));
+    expect_flags(1, 1, 0, 0, "after a core soft reset during a discard");
+  endtask
+
+  // The pixel FIFO fills while the core clock is slowed, so words reach the core back to back, and the next
+  // block's first entry comes four core cycles after the arrival of repeat 2. It meets repeat 1's buffer before
+  // pair 1 has read it, and pair 2 is then due while pair 1 runs.
+  task automatic busy_backlog_stage();
+    link_block tail;
+    link_block next;
+    link_block later;
+    int stalls_before;
+    int maps_before;
+    tail = tail_block("busy_tail");
+    next = full_block("busy_tail_next");
+    next.checked = 0;
+    later = full_block("busy_tail_later");
+
+    maps_before = maps_checked;
+    stalls_before = flow_stalls;
+    send(tail);
+    send(next);
+    send(later);
+
+    // slowed from 40 pixels before the end of repeat 2
+    wait_word(tail, tail.start_word(2, 3) + 2 * TAIL_PIXELS - 80);
+    core_scale = 8.0;
+    link_cycles_wait(200);
+    core_scale = 1.0;
+    if (flow_stalls == stalls_before)
+      fail("stimulus: the pixel FIFO did not fill before repeat 3 of block busy_tail");
+
+    wait_maps();
+    expect_map(tail, "A-lines of one pixel after a backlog");
+    expect_map(later, "after A-lines of one pixel after a backlog");
+    if (maps_checked - maps_before != 2)
+      fail($sformatf("%0d of 2 maps checked after a backlog", maps_checked - maps_before));
+    ring_access(control(1, 0, 0, 0, 1));
+    expect_flags(1, 1, 0, 0, "A-lines of one pixel after a backlog");
+  endtask
+
+  task automatic run_busy_buffers();
+    power_on();
+    start_stream();
+    busy_stage("busy75", 7.5, short_start_block("busy75_short"));
+    busy_stage("busy85", 8.503, short_start_block("busy85_short"));
+    busy_restart_stage(8.503);
+    busy_stage("busy124", 12.4, empty_end_block("busy124_empty"));
+    core_scale = 1.0;
+    busy_backlog_stage();
+  endtask
+
   // memory BIST
 
   task automatic poll_until_done(string cause, int limit = 6);
