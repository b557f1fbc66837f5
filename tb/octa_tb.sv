`timescale 1ns/1ps

module octa_tb;

  import octa_model_pkg::*;
  import octa_tb_pkg::*;

  localparam real LINK_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;
  localparam real LINK_DRIVE = 5.0;
  localparam real SAMPLE_AHEAD = 0.5;
  localparam real RING_DRIVE = 50.0;
  localparam real RESET_LENGTH = 300.0;
  localparam int RING_BITS = 496;

  // Runs leave the ring a few edges after its reset before the first access, so that they do not
  // depend on the access on the first edge that the ring samples, which the resets run checks.
  localparam int RING_SETTLE_EDGES = 4;

  // chain image
  localparam int RUN = 0;
  localparam int CORE_SOFT_RESET = 1;
  localparam int LINK_SOFT_RESET = 2;
  localparam int BIST_START = 3;
  localparam int CLEAR_FLAGS = 4;
  localparam int FLOOR_LSB = 16;
  localparam int BIST_DONE = 32;
  localparam int BIST_FAIL = 33;
  localparam int BIST_BUSY = 34;
  localparam int OVERRUN = 35;
  localparam int LINE_LENGTH_ERROR = 36;
  localparam int PIXEL_FIFO_OVERFLOW = 37;
  localparam int STREAMING = 38;
  localparam int BIST_REFUSED = 39;

  string test_name;
  int unsigned seed = 1;
  real core_period = 0.0;
  real core_scale = 1.0;
  real ring_stretch = 0.0;
  random_source rng;
  bit configured = 0;
  bit trace = 0;

  logic core_clk;
  logic link_clk;
  logic ring_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic ring_sel;
  logic ring_in;
  logic link_valid;
  logic link_start;
  logic [23:0] link_data;
  wire ring_out;
  wire link_stall;
  wire [7:0] map_data;
  wire map_valid;

  octa_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ring_clk   (ring_clk),
    .ring_sel   (ring_sel),
    .ring_in    (ring_in),
    .link_clk   (link_clk),
    .link_valid (link_valid),
    .link_start (link_start),
    .link_data  (link_data),
    .ring_out   (ring_out),
    .link_stall (link_stall),
    .map_data   (map_data),
    .map_valid  (map_valid)
  );

  // reporting

  int errors = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // clocks

  initial begin
    core_clk = 0;
    wait (configured);
    #(core_period * rng.uniform());
    forever begin
      #(core_period * core_scale / 2.0);
      core_clk = ~core_clk;
    end
  end

  bit link_stopped = 0;

  initial begin
    link_clk = 0;
    forever begin
      #(LINK_PERIOD / 2.0);
      link_clk = ~link_clk;
      if (!link_clk)
        wait (!link_stopped);
    end
  end

  bit ring_stopped = 0;

  initial begin
    ring_clk = 0;
    #37.0;
    forever begin
      #(RING_PERIOD / 2.0 + ring_stretch);
      ring_stretch = 0.0;
      ring_clk = ~ring_clk;
      if (!ring_clk)
        wait (!ring_stopped);
    end
  end

  longint core_cycles = 0;

  always @(posedge core_clk)
    core_cycles++;

  // fpga model

  link_block send_queue [$];
  int send_index = 0;
  int prefix_left = 0;
  bit prefix_due = 0;
  bit link_enabled = 0;
  int gap_percent = 0;
  bit random_allowance = 0;
  bit ignore_stall = 0;
  // the link run's overflow window: pixels whose two words the fpga model sent within it, counted as
  // block words of odd index whose first word moved in the window too (the window's block has no half
  // pixel, so its odd words are second words)
  bit overflow_window = 0;
  int window_pixels = 0;
  int window_last_index = -2;

  logic stall_seen = 1;
  logic map_valid_seen = 0;
  logic [7:0] map_data_seen = '0;
  bit judging = 0;
  int stall_run = 0;
  int stall_words = 0;
  int allowance_now = ALLOWANCE;
  bit restart_wait = 1;
  int restarts = 0;
  int stall_falls = 0;
  int flow_stalls = 0;
  int longest_flow_stall = 0;
  bit stream_started = 0;
  longint stall_cycles = 0;
  longint words_sent = 0;
  int words_in_reset = 0;
  int words_beyond = 0;

  // map checker

  link_block map_queue [$];
  longint arrival_cycles [$];
  int map_index = 0;
  int maps_checked = 0;
  int maps_unchecked = 0;
  int bytes_abandoned = 0;
  int repeat_cycles = 0;
  bit measure_repeat = 0;

  function automatic void word_moved();
    link_block block;
    if (rst_n !== 1'b1)
      words_in_reset++;
    if (prefix_left > 0) begin
      prefix_left--;
      return;
    end
    if (send_queue.size() == 0)
      return;
    block = send_queue[0];
    if (overflow_window) begin
      if (send_index % 2 == 1 && send_index == window_last_index + 1)
        window_pixels++;
      window_last_index = send_index;
    end
    if (block.words[send_index][24])
      stream_started = 1;
    if (send_index == block.arrival_word) begin
      block.arrival_time = $realtime;
      map_queue.push_back(block);
      arrival_cycles.push_back(core_cycles);
    end
    send_index++;
    if (send_index == block.words.size()) begin
      void'(send_queue.pop_front());
      send_index = 0;
    end
  endfunction

  // A stall of 32 link cycles is a restart: the map in progress is dropped, and the block is sent
  // again from its first word once link_stall falls.
  function automatic void restart_seen();
    restarts++;
    restart_wait = 1;
    if (map_index > 0) begin
      bytes_abandoned += map_index;
      map_queue[0].abandoned_bytes = map_index;
    end
    map_queue.delete();
    arrival_cycles.delete();
    map_index = 0;
    send_index = 0;
    prefix_left = 0;
  endfunction

  function automatic void map_byte(logic [7:0] value);
    link_block block;
    int cycles;
    if (map_queue.size() == 0) begin
      fail($sformatf("map byte 0x%02h with no map due", value));
      return;
    end
    block = map_queue[0];
    if (map_index == 0)
      block.first_byte_time = $realtime;
    if (map_index == 0 && measure_repeat) begin
      cycles = int'(core_cycles - arrival_cycles[0]);
      if (cycles > repeat_cycles)
        repeat_cycles = cycles;
    end
    block.received[map_index] = value;

    // each byte is judged as it leaves, so the part of a map that a restart abandons is checked too
    if (block.checked && value !== block.expected[map_index]) begin
      block.mismatches++;
      if (block.mismatches <= 3)
        fail($sformatf("block %s A-line %0d depth %0d: map byte %0d, model %0d", block.name,
                       map_index / DEPTHS, map_index % DEPTHS, value, block.expected[map_index]));
    end
    map_index++;
    if (map_index == MAP_PIXELS) begin
      if (block.checked)
        maps_checked++;
      else
        maps_unchecked++;
      if (block.mismatches > 3)
        fail($sformatf("block %s: %0d map bytes differ from the model", block.name, block.mismatches));
      block.received_count++;
      void'(map_queue.pop_front());
      void'(arrival_cycles.pop_front());
      map_index = 0;
    end
  endfunction

  function automatic void link_edge();
    bit moved;
    moved = link_valid === 1'b1;
    if (moved) begin
      words_sent++;
      word_moved();
    end

    if (stall_seen !== 1'b0) begin
      if (stall_run == 0) begin
        stall_words = 0;
        allowance_now = random_allowance ? rng.range(0, ALLOWANCE) : ALLOWANCE;
      end
      stall_run++;
      if (moved)
        stall_words++;
      if (moved && stall_words > ALLOWANCE && !ignore_stall) begin
        words_beyond++;
        fail("the fpga model sent a word beyond its allowance after link_stall");
      end
      if (stream_started)
        stall_cycles++;
      if (stall_run == RESTART_STALL)
        restart_seen();
    end else begin
      if (stall_run > 0) begin
        stall_falls++;
        if (stall_run < RESTART_STALL) begin
          flow_stalls++;
          if (stall_run > longest_flow_stall)
            longest_flow_stall = stall_run;
        end
      end
      if (restart_wait) begin
        restart_wait = 0;
        prefix_due = 1;
      end
      stall_run = 0;
      stall_words = 0;
    end

    if (judging && map_valid_seen !== 1'b0 && map_valid_seen !== 1'b1)
      fail("map_valid is unknown");
    if (map_valid_seen === 1'b1)
      map_byte(map_data_seen);
  endfunction

  function automatic void link_drive();
    bit send;
    bit [24:0] word;
    send = link_enabled && send_queue.size() > 0 && !restart_wait;
    if (stall_seen !== 1'b0 && !ignore_stall && stall_words >= allowance_now)
      send = 0;
    if (send && gap_percent > 0 && rng.chance(gap_percent))
      send = 0;
    if (send && prefix_left == 0 && !prefix_due && send_index == send_queue[0].hold_word &&
        $realtime < send_queue[0].hold_until)
      send = 0;
    if (send && prefix_due) begin
      prefix_left = send_queue[0].prefix_words;
      prefix_due = 0;
    end
    if (send) begin
      word = prefix_left > 0 ? {1'b0, 24'(rng.next())} : send_queue[0].words[send_index];
      link_valid = 1;
      link_start = word[24];
      link_data = word[23:0];
    end else begin
      link_valid = 0;
      link_start = rng.chance(50);
      link_data = 24'(rng.next());
    end
  endfunction

  function automatic void link_sample();
    stall_seen = link_stall;
    map_valid_seen = map_valid;
    map_data_seen = map_data;
    if (!judging)
      return;
    if (link_stall !== 1'b0 && link_stall !== 1'b1)
      fail("link_stall is unknown");
    if (rst_n === 1'b0) begin
      if (link_stall !== 1'b1)
        fail("link_stall is low while rst_n is low");
      if (map_valid !== 1'b0)
        fail("map_valid is high while rst_n is low");
    end
  endfunction

  initial begin
    link_valid = 0;
    link_start = 0;
    link_data = '0;
    forever begin
      @(posedge link_clk);
      link_edge();
      #(LINK_DRIVE);
      link_drive();
      #(LINK_PERIOD - LINK_DRIVE - SAMPLE_AHEAD);
      link_sample();
    end
  end

  // ring host

  logic [RING_BITS-1:0] image = '0;
  bit [RING_BITS-1:0] loaded = '0;
  realtime ring_ready_time = -1.0;
  realtime ring_load_time = 0.0;
  bit ring_busy = 0;
  int noise_floor = 0;

  function automatic bit [RING_BITS-1:0] control(bit run, bit core_reset, bit link_reset, bit start = 0,
                                                 bit clear = 0);
    bit [RING_BITS-1:0] value;
    value = '0;
    value[RUN] = run;
    value[CORE_SOFT_RESET] = core_reset;
    value[LINK_SOFT_RESET] = link_reset;
    value[BIST_START] = start;
    value[CLEAR_FLAGS] = clear;
    value[FLOOR_LSB +: 14] = 14'(noise_floor);
    return value;
  endfunction

  function automatic bit [63:0] signature(logic [RING_BITS-1:0] status, int sram);
    if (sram < 6)
      return status[48 + 64 * sram +: 64];
    return {32'h0, status[432 + 32 * (sram - 6) +: 32]};
  endfunction

  function automatic void check_image();
    if ($isunknown(image)) begin
      fail("ring image has unknown bits");
      return;
    end
    if (image[BIST_START] || image[CLEAR_FLAGS])
      fail("bist_start or clear_flags reads 1");
    if (image[15:5] != 0 || image[31:30] != 0 || image[47:40] != 0)
      fail($sformatf("reserved bits read nonzero: [15:5] %0h [31:30] %0h [47:40] %0h", image[15:5],
                     image[31:30], image[47:40]));
    if (image[RUN] != loaded[RUN] || image[CORE_SOFT_RESET] != loaded[CORE_SOFT_RESET] ||
        image[LINK_SOFT_RESET] != loaded[LINK_SOFT_RESET] || image[29:16] != loaded[29:16])
      fail($sformatf("control reads run %b core %b link %b floor %0d, last load run %b core %b link %b floor %0d",
                     image[RUN], image[CORE_SOFT_RESET], image[LINK_SOFT_RESET], image[29:16],
                     loaded[RUN], loaded[CORE_SOFT_RESET], loaded[LINK_SOFT_RESET], loaded[29:16]));
    if (!image[BIST_DONE] && image[RING_BITS-1:48] != 0)
      fail("signatures read nonzero while bist_done reads 0");
  endfunction

  // one complete access: capture edge, 496 shifts, load edge
  task automatic ring_access(bit [RING_BITS-1:0] value);
    if (ring_busy)
      fail("two ring accesses overlap in the bench");
    ring_busy = 1;
    if ($realtime != ring_ready_time) begin
      @(posedge ring_clk);
      #(RING_DRIVE);
    end
    ring_sel = 1;
    ring_in = value[0];
    @(posedge ring_clk);
    for (int index = 0; index < RING_BITS; index++) begin
      #(RING_DRIVE);
      image[index] = ring_out;
      ring_in = value[index];
      @(posedge ring_clk);
    end
    #(RING_DRIVE);
    ring_sel = 0;
    ring_in = 0;
    @(posedge ring_clk);
    ring_load_time = $realtime;
    if (trace)
      note($sformatf("ring access wrote %012h, read %012h", value[47:0], image[47:0]));
    check_image();
    loaded = value & {{(RING_BITS - 30){1'b0}}, 14'h3fff, 13'h0, 3'h7};
    #(RING_DRIVE);
    ring_ready_time = $realtime;
    ring_busy = 0;
  endtask

  // checks in the background after a load

  task automatic expect_stall_rise(string cause);
    fork
      begin
        int edges;
        edges = 0;
        while (stall_seen !== 1'b1 && edges < 10) begin
          @(posedge link_clk);
          edges++;
        end
        if (stall_seen !== 1'b1)
          fail($sformatf("link_stall did not rise within 10 link cycles of the load (%s)", cause));
      end
    join_none
  endtask

  task automatic expect_stall_fall(string cause);
    fork
      begin
        int edges;
        edges = 0;
        while (stall_seen !== 1'b0 && edges < 40) begin
          @(posedge link_clk);
          edges++;
        end
        if (stall_seen !== 1'b0)
          fail($sformatf("link_stall did not fall within 40 link cycles of the load (%s)", cause));
      end
    join_none
  endtask

  // stimulus helpers

  task automatic link_cycles_wait(int count);
    repeat (count)
      @(posedge link_clk);
  endtask

  // rst_n rises at a ring drive point. The ring leaves reset on the second edge after it, so the
  // next access has its capture edge on the third, the first edge at which the ring samples ring_sel.
  task automatic chip_reset_at_ring(real length);
    @(posedge ring_clk);
    #(RING_DRIVE - length + RING_PERIOD * $ceil(length / RING_PERIOD));
    rst_n = 0;
    #(length);
    rst_n = 1;
    loaded = '0;
    repeat (2)
      @(posedge ring_clk);
    #(RING_DRIVE);
    ring_ready_time = $realtime;
  endtask

  task automatic send(link_block block);
    send_queue.push_back(block);
  endtask

  task automatic wait_word(link_block block, int index, real limit_us = 2000.0);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (!(send_queue.size() > 0 && send_queue[0] == block && send_index >= index) && $realtime < limit)
      @(posedge link_clk);
    if ($realtime >= limit)
      fail($sformatf("block %s did not reach word %0d", block.name, index));
  endtask

  task automatic wait_sent(link_block block, real limit_us = 2000.0);
    realtime limit;
    bit queued;
    limit = $realtime + limit_us * 1000.0;
    do begin
      @(posedge link_clk);
      queued = 0;
      foreach (send_queue[index])
        if (send_queue[index] == block)
          queued = 1;
    end while (queued && $realtime < limit);
    if (queued)
      fail($sformatf("block %s was not sent in time", block.name));
  endtask

  task automatic wait_maps(real limit_us = 800.0);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while ((send_queue.size() > 0 || map_queue.size() > 0 || restart_wait) && $realtime < limit)
      @(posedge link_clk);
    if (send_queue.size() > 0 || map_queue.size() > 0 || restart_wait)
      fail($sformatf("%0d blocks unsent and %0d maps missing at the time limit", send_queue.size(),
                     map_queue.size()));
  endtask

  task automatic wait_restart(int restarts_before, real limit_us = 200.0);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (restarts == restarts_before && $realtime < limit)
      @(posedge link_clk);
    if (restarts == restarts_before)
      fail("no restart: link_stall did not stay high for 32 link cycles");
  endtask

  task automatic wait_streaming(real limit_us = 200.0);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while ((restart_wait || stall_seen !== 1'b0) && $realtime < limit)
      @(posedge link_clk);
    if (restart_wait || stall_seen !== 1'b0)
      fail("link_stall did not fall");
  endtask

  task automatic start_stream();
    ring_access(control(1, 0, 0));
    expect_stall_fall("run set");
    wait_streaming();
  endtask

  task automatic ring_settle();
    repeat (RING_SETTLE_EDGES)
      @(posedge ring_clk);
    ring_ready_time = -1.0;
  endtask

  task automatic power_on();
    rst_n = 0;
    ring_sel = 0;
    ring_in = 0;
    test_mode = 0;
    scan_en = 0;
    #100.0;
    judging = 1;
    chip_reset_at_ring(RESET_LENGTH);
    ring_settle();
    link_enabled = 1;
  endtask

  // blocks

  function automatic link_block tissue_block(string name, real drift_limit, int layers, int layer_mix);
    link_block block;
    line_scene scene;
    real drift;
    block = new(name);
    for (int aline = 0; aline < ALINES; aline++) begin
      scene = new(rng);
      drift = real'(rng.range(-8 * $rtoi(drift_limit), 8 * $rtoi(drift_limit))) / 8.0;
      scene.steady_drift(drift);
      for (int rep = 1; rep < REPEATS; rep++)
        scene.displacement[rep] += real'(rng.range(-2, 2)) / 8.0;
      repeat (layers)
        scene.layer.push_back(rng.range(20, 235));
      scene.layer_mix = layer_mix;
      scene.render(block, aline, rng);
    end
    return block;
  endfunction

  // results

  function automatic bit image_bit(int index);
    return image[index] === 1'b1;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    note($sformatf("maps checked %0d, unchecked %0d, bytes of abandoned maps %0d, restarts %0d, flow-control stalls %0d",
                   maps_checked, maps_unchecked, bytes_abandoned, restarts, flow_stalls));
    note($sformatf("words sent %0d, sent while rst_n was low %0d, sent beyond the allowance %0d",
                   words_sent, words_in_reset, words_beyond));
    if (errors > 0)
      $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog(real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s not finished after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none
  endtask

  `include "octa_tb_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = CORE_PERIOD;
    trace = $test$plusargs("trace");
    rng = new(seed * 7919 + test_name.len() * 104729 + int'(test_name.getc(0)));
    configured = 1;
    note($sformatf("test %s, seed %0d, core period %0.3f ns, LAGS %0d", test_name, seed, core_period, LAGS));

    case (test_name)
      "workload": begin
        watchdog(1500.0);
        run_workload();
      end
      "registration": begin
        watchdog(2000.0);
        run_registration();
      end
      "resets": begin
        watchdog(4000.0);
        run_resets();
      end
      "reset_phase": begin
        watchdog(4000.0);
        run_reset_phase();
      end
      "link": begin
        watchdog(3000.0);
        run_link();
      end
      "ring": begin
        watchdog(3000.0);
        run_ring();
      end
      "bist": begin
        watchdog(3000.0);
        run_bist();
      end
      "bist_restart": begin
        watchdog(3000.0);
        run_bist_restart();
      end
      "bist_fault": begin
        watchdog(1000.0);
        run_bist_fault();
      end
      "noise_floor": begin
        watchdog(1500.0);
        run_noise_floor();
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
