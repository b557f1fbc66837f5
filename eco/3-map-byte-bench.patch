--- a/tb/octa_tb.sv
+++ b/tb/octa_tb.sv
@@ -35,8 +35,10 @@
 
   string test_name;
   int unsigned seed = 1;
+  int rounds = 1;
   real core_period = 0.0;
   real core_scale = 1.0;
+  real core_shift = 0.0;
   real ring_stretch = 0.0;
   random_source rng;
   bit configured = 0;
@@ -98,7 +100,8 @@
     wait (configured);
     #(core_period * rng.uniform());
     forever begin
-      #(core_period * core_scale / 2.0);
+      #(core_period * core_scale / 2.0 + core_shift);
+      core_shift = 0.0;
       core_clk = ~core_clk;
     end
   end
@@ -628,6 +631,20 @@
 
   `include "octa_tb_runs.svh"
 
+  function automatic random_source test_source(int unsigned test_seed);
+    random_source source;
+    source = new(test_seed * 7919 + test_name.len() * 104729 + int'(test_name.getc(0)));
+    return source;
+  endfunction
+
+  // A later round of a run stands for the run of the next seed: the core clock moves by a random part
+  // of a period, as at a new start, and the generator starts over from that seed.
+  task automatic next_round(int round);
+    core_shift = core_period * rng.uniform();
+    rng = test_source(seed + round);
+    note($sformatf("round %0d of %0d, seed %0d", round + 1, rounds, seed + round));
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -635,8 +652,10 @@
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = CORE_PERIOD;
+    if (!$value$plusargs("rounds=%d", rounds))
+      rounds = 1;
     trace = $test$plusargs("trace");
-    rng = new(seed * 7919 + test_name.len() * 104729 + int'(test_name.getc(0)));
+    rng = test_source(seed);
     configured = 1;
     note($sformatf("test %s, seed %0d, core period %0.3f ns, LAGS %0d", test_name, seed, core_period, LAGS));
 
@@ -650,8 +669,12 @@
         run_registration();
       end
       "resets": begin
-        watchdog(4000.0);
-        run_resets();
+        watchdog(4000.0 * rounds);
+        for (int round = 0; round < rounds; round++) begin
+          if (round > 0)
+            next_round(round);
+          run_resets();
+        end
       end
       "reset_phase": begin
         watchdog(4000.0);
@@ -681,6 +704,10 @@
         watchdog(1500.0);
         run_noise_floor();
       end
+      "static_map": begin
+        watchdog(1500.0);
+        run_static_map();
+      end
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/octa_tb_pkg.sv
+++ b/tb/octa_tb_pkg.sv
@@ -321,4 +321,48 @@
     end
   endfunction
 
+  // the map byte rounded from the correlation sum alone, before a kept 0 is raised to 1
+  function automatic int rounded_byte(int correlation_sum);
+    return (85 * (49152 - correlation_sum) + 8192) >> 14;
+  endfunction
+
+  // Static tissue with five probes from depth on, each with the full-band sum of static tissue, so
+  // that the shift stays 0: a flat pixel on the noise floor, one a count below it, a sub-band pair
+  // that swaps in each repeat just short of the step from byte 0 to 1 and one just past it, and
+  // sub-bands that swap with zero.
+  localparam int PROBES = 5;
+
+  function automatic void static_probe_line(link_block block, int aline, int depth, int floor, int brightest,
+                                            random_source rng);
+    line_scene scene;
+    int level;
+    int low;
+    int high;
+    int full;
+    scene = new(rng, 200, brightest);
+    scene.render(block, aline, rng);
+
+    level = floor / 4;
+    low = rng.range(1500, 2500);
+    high = low;
+    do
+      high++;
+    while (rounded_byte(49152 - 6 * (4096 - correlation_term(low, high))) == 0);
+    full = rng.range(2 * level, FULL_SCALE);
+
+    for (int rep = 0; rep < REPEATS; rep++) begin
+      block.set_level(rep, aline, depth, level);
+      block.set_pixel(rep, aline, depth + 1, level, level, level, level - 1);
+      if (rep % 2 == 0) begin
+        block.set_pixel(rep, aline, depth + 2, low, high - 1, low, low);
+        block.set_pixel(rep, aline, depth + 3, low, high, low, low);
+        block.set_pixel(rep, aline, depth + 4, full, 0, full, 0);
+      end else begin
+        block.set_pixel(rep, aline, depth + 2, high - 1, low, low, low);
+        block.set_pixel(rep, aline, depth + 3, high, low, low, low);
+        block.set_pixel(rep, aline, depth + 4, 0, full, 0, full);
+      end
+    end
+  endfunction
+
 endpackage
--- a/tb/octa_tb_runs.svh
+++ b/tb/octa_tb_runs.svh
@@ -277,7 +277,7 @@
         note($sformatf("drift A-line %0d: %0d pixels per repeat lies beyond the capture range, the map alone is checked",
                        aline, drift_steps[aline]));
     expect_level(limits, 3, 85, "zero against full scale");
-    expect_level(pedestal, 0, 0, "false decorrelation on the pedestal");
+    expect_level(pedestal, 0, 1, "false decorrelation on the pedestal");
     expect_layer(pedestal, 3, 130, 0);
   endtask
 
@@ -979,3 +979,119 @@
     expect_floor(first);
     expect_floor(second);
   endtask
+
+  // static map
+
+  function automatic int probe_start(int aline);
+    return 40 + 50 * aline;
+  endfunction
+
+  // each probe at its own value, then every depth: 0 below three times the floor and at least 1 from there on
+  task automatic expect_kept(link_block block, octa_block_model model);
+    string names [PROBES];
+    int probe_values [PROBES];
+    bit [31:0] word;
+    int value;
+    int floor_limit;
+    int masked;
+    int rounded_zeros;
+    int wrong;
+    names = '{"flat on the floor", "flat a count below the floor", "short of the step to 1", "on the step to 1",
+              "swapped with zero"};
+    probe_values = '{1, block.noise_floor > 0 ? 0 : 1, 1, 1, 255};
+    for (int aline = 0; aline < ALINES; aline++)
+      for (int probe = 0; probe < PROBES; probe++) begin
+        value = block.received[aline * DEPTHS + probe_start(aline) + probe];
+        if (value != probe_values[probe])
+          fail($sformatf("block %s A-line %0d: probe %s at depth %0d reads %0d, expected %0d", block.name, aline,
+                         names[probe], probe_start(aline) + probe, value, probe_values[probe]));
+      end
+
+    floor_limit = 3 * block.noise_floor;
+    masked = 0;
+    rounded_zeros = 0;
+    wrong = 0;
+    for (int aline = 0; aline < ALINES; aline++)
+      for (int depth = 0; depth < DEPTHS; depth++) begin
+        word = model.map_word(PAIRS - 1, aline, depth);
+        value = block.received[aline * DEPTHS + depth];
+        if (word[31:16] < floor_limit)
+          masked++;
+        else if (rounded_byte(int'(word[15:0])) == 0)
+          rounded_zeros++;
+        if ((word[31:16] < floor_limit) != (value == 0)) begin
+          wrong++;
+          if (wrong == 1)
+            fail($sformatf("block %s A-line %0d depth %0d: structure %0d against %0d, byte %0d", block.name, aline,
+                           depth, word[31:16], floor_limit, value));
+        end
+      end
+    if (wrong > 1)
+      fail($sformatf("block %s: %0d bytes where 0 and the floor disagree", block.name, wrong));
+    note($sformatf("block %s: floor %0d, %0d pixels masked, %0d kept pixels that round to 0", block.name,
+                   block.noise_floor, masked, rounded_zeros));
+  endtask
+
+  task automatic run_static_map();
+    link_block masked;
+    link_block shown;
+    octa_block_model model;
+    bit [31:0] word;
+    int floor;
+    int depth;
+    int correlation_sum;
+    int structure_sum;
+    bit planned;
+
+    floor = 4 * rng.range(1000, 2000);
+    masked = new("static_floor");
+    for (int aline = 0; aline < ALINES; aline++)
+      static_probe_line(masked, aline, probe_start(aline), floor, aline % 2 == 0 ? 2600 : 800, rng);
+    masked.prepare(floor);
+    shown = new("static_open");
+    model = new(LAGS);
+    foreach (masked.pixels[rep, aline, index]) begin
+      shown.pixels[rep][aline][index] = masked.pixels[rep][aline][index];
+      model.set_pixel(rep, aline, index, masked.pixels[rep][aline][index]);
+    end
+    shown.prepare(0);
+
+    // stimulus: no shift, and each probe's sums as planned
+    model.compute(0);
+    for (int aline = 0; aline < ALINES; aline++) begin
+      expect_sigma(masked, aline, 0, 0, "static tissue with probes");
+      for (int probe = 0; probe < PROBES; probe++) begin
+        depth = probe_start(aline) + probe;
+        word = model.map_word(PAIRS - 1, aline, depth);
+        correlation_sum = int'(word[15:0]);
+        structure_sum = int'(word[31:16]);
+        case (probe)
+          0: planned = correlation_sum == 49152 && structure_sum == 3 * floor;
+          1: planned = correlation_sum == 49152 && structure_sum == 3 * floor - 3;
+          2: planned = correlation_sum < 49152 && rounded_byte(correlation_sum) == 0 && structure_sum >= 3 * floor;
+          3: planned = rounded_byte(correlation_sum) == 1 && structure_sum >= 3 * floor;
+          default: planned = correlation_sum == 0 && structure_sum >= 3 * floor;
+        endcase
+        if (!planned)
+          fail($sformatf("stimulus: probe %0d at A-line %0d depth %0d has correlation sum %0d, structure sum %0d",
+                         probe, aline, depth, correlation_sum, structure_sum));
+      end
+    end
+
+    // the same block with the floor set, then at 0
+    power_on();
+    noise_floor = floor;
+    start_stream();
+    send(masked);
+    wait_maps();
+    noise_floor = 0;
+    ring_access(control(1, 0, 0));
+    send(shown);
+    wait_maps();
+    if (maps_checked != 2)
+      fail($sformatf("%0d of 2 maps checked", maps_checked));
+    expect_map(masked, "floor set");
+    expect_map(shown, "floor 0");
+    expect_kept(masked, model);
+    expect_kept(shown, model);
+  endtask
--- a/design.json
+++ b/design.json
@@ -59,8 +59,7 @@
     "plusargs": [
       "+test=workload",
       "+test=registration",
-      "+test=resets",
-      "+test=resets +seed=2",
+      "+test=resets +rounds=2",
       "+test=reset_phase",
       "+test=link",
       "+test=link +seed=3",
@@ -68,7 +67,8 @@
       "+test=bist",
       "+test=bist_restart",
       "+test=bist_fault +fault_sram=u_map_lo +fault_address=77 +fault_bit=17 +fault_value=0",
-      "+test=noise_floor"
+      "+test=noise_floor",
+      "+test=static_map"
     ]
   },
   "spec": "doc/plan.rst",
