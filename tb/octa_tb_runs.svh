  // shared checks

  // about 500 bytes into the block's readout, counted in words at full rate from its first word
  localparam int READOUT_WORD = 8192 + 1850;

  task automatic expect_map(link_block block, string cause);
    if (block.received_count == 0)
      fail($sformatf("no map of block %s (%s)", block.name, cause));
  endtask

  // each flag 0 or 1, or -1 where it is not judged
  task automatic expect_flags(int overrun, int line_length, int overflow, int refused, string cause);
    int expected [4];
    int index [4];
    string names [4];
    expected = '{overrun, line_length, overflow, refused};
    index = '{OVERRUN, LINE_LENGTH_ERROR, PIXEL_FIFO_OVERFLOW, BIST_REFUSED};
    names = '{"overrun", "line_length_error", "pixel_fifo_overflow", "bist_refused"};
    for (int flag = 0; flag < 4; flag++)
      if (expected[flag] >= 0 && int'(image_bit(index[flag])) != expected[flag])
        fail($sformatf("%s: %s reads %b", cause, names[flag], image_bit(index[flag])));
  endtask

  task automatic expect_bist(bit done, bit busy, string cause);
    if (image_bit(BIST_DONE) != done || image_bit(BIST_BUSY) != busy)
      fail($sformatf("%s: bist_done %b bist_busy %b, expected %b %b", cause, image_bit(BIST_DONE),
                     image_bit(BIST_BUSY), done, busy));
  endtask

  task automatic expect_signatures(bist_result_t model, string cause);
    if (image_bit(BIST_FAIL) != model.fail)
      fail($sformatf("%s: bist_fail reads %b, model %b", cause, image_bit(BIST_FAIL), model.fail));
    for (int sram = 0; sram < SRAMS; sram++)
      if (signature(image, sram) != model.signature[sram])
        fail($sformatf("%s: signature of %s reads %016h, model %016h", cause, sram_name(sram),
                       signature(image, sram), model.signature[sram]));
  endtask

  task automatic expect_streaming(bit value, string cause);
    if (image_bit(STREAMING) != value)
      fail($sformatf("%s: streaming reads %b", cause, image_bit(STREAMING)));
  endtask

  // Start an access so that its load falls near word target of the block. The load comes 498 ring
  // cycles after the start, 2,490 words at full rate, and up to one ring cycle more for alignment.
  task automatic access_at_word(link_block block, int target, bit [RING_BITS-1:0] value);
    wait_word(block, target - 2493);
    ring_access(value);
  endtask

  // a restart request for one access, its load near word target of the block, then an access on
  // the next ring edge; streaming cannot read 1 there, as link_stall has not fallen yet
  task automatic restart_pulse(link_block block, int target, bit run, bit core_reset, bit link_reset,
                               string cause);
    int restarts_before;
    int falls;
    access_at_word(block, target, control(run, core_reset, link_reset));
    restarts_before = restarts;
    expect_stall_rise(cause);
    falls = stall_falls;
    ring_access(control(1, 0, 0));
    if (stall_falls != falls)
      fail($sformatf("link_stall fell before the request ended (%s)", cause));
    if (restarts == restarts_before)
      fail($sformatf("no restart of 32 link cycles (%s)", cause));
    expect_stall_fall(cause);
    ring_access(control(1, 0, 0));
    expect_streaming(0, $sformatf("access on the next ring edge after the request ended (%s)", cause));
    wait_streaming();
  endtask

  // workload

  // repeat_cycles is measured at the ports, from the link edge of the word that completes repeat 3
  // to the first map byte of the block, in core cycles. It bounds pair 2's pass from above, since
  // it also holds the pixel FIFO crossing and the readout latency.
  task automatic run_workload();
    link_block blocks [3];
    power_on();
    start_stream();
    measure_repeat = 1;
    foreach (blocks[index]) begin
      blocks[index] = tissue_block($sformatf("workload%0d", index), real'(HALF - 1), 3, 60);
      blocks[index].prepare(0);
      send(blocks[index]);
    end
    wait_maps();
    if (maps_checked != 3)
      fail($sformatf("%0d of 3 maps checked", maps_checked));
    $display("FIGURE repeat_cycles %0d", repeat_cycles);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    if (repeat_cycles == 0 || repeat_cycles > REPEAT_CYCLE_LIMIT)
      fail($sformatf("repeat_cycles %0d, limit %0d", repeat_cycles, REPEAT_CYCLE_LIMIT));
    if (core_period <= CORE_PERIOD * 1.01 && stall_cycles != 0)
      fail($sformatf("%0d link cycles of link_stall at full rate", stall_cycles));
  endtask

  // registration

  task automatic expect_sigma(link_block block, int aline, int low, int high, string cause);
    for (int pair = 0; pair < PAIRS; pair++)
      if (block.sigmas[pair][aline] < low || block.sigmas[pair][aline] > high)
        fail($sformatf("stimulus %s A-line %0d pair %0d: model shift %0d, expected %0d to %0d (%s)", block.name,
                       aline, pair, block.sigmas[pair][aline], low, high, cause));
  endtask

  function automatic void print_sigmas(link_block block);
    for (int aline = 0; aline < ALINES; aline++)
      note($sformatf("block %s A-line %0d: model shifts %0d %0d %0d, offsets %0d %0d %0d", block.name, aline,
                     block.sigmas[0][aline], block.sigmas[1][aline], block.sigmas[2][aline],
                     block.offsets[0][aline], block.offsets[1][aline], block.offsets[2][aline]));
  endfunction

  // one decorrelating pixel in static tissue must show on exactly one map pixel
  task automatic expect_layer(link_block block, int aline, int depth, int margin);
    int value;
    for (int index = margin; index < DEPTHS - margin; index++) begin
      value = block.received[aline * DEPTHS + index];
      if (index == depth && value < 100)
        fail($sformatf("block %s A-line %0d: layer at depth %0d reads %0d", block.name, aline, index, value));
      if (index != depth && value > 20)
        fail($sformatf("block %s A-line %0d: static depth %0d reads %0d, layer at %0d", block.name, aline,
                       index, value, depth));
    end
  endtask

  task automatic expect_level(link_block block, int aline, int level, string cause);
    int wrong;
    wrong = 0;
    for (int index = 0; index < DEPTHS; index++)
      if (block.received[aline * DEPTHS + index] != level)
        wrong++;
    if (wrong > 0)
      fail($sformatf("block %s A-line %0d: %0d bytes differ from %0d (%s)", block.name, aline, wrong, level, cause));
  endtask

  function automatic bit in_range(int pixels);
    return pixels >= -HALF && pixels <= HALF;
  endfunction

  task automatic run_registration();
    link_block drift;
    link_block shifts;
    link_block limits;
    link_block pedestal;
    link_block rounding;
    octa_block_model model;
    bit [31:0] word;
    int probe_depths [];
    int probe_sum;
    line_scene scene;
    int drift_steps [ALINES];
    real shift_steps [ALINES];
    real subpixel_steps [2];
    int layer_depth [ALINES];
    bit fraction_seen;
    int pedestal_step;

    drift_steps = '{0, 2, -3, 8};
    shift_steps = '{-5.0, 3.0, 7.5, 0.0};
    subpixel_steps = '{0.25, -0.5};
    pedestal_step = HALF >= 8 ? 8 : HALF - 1;

    // DR-1: steady drift per repeat, one decorrelating layer per A-line
    drift = new("drift");
    for (int aline = 0; aline < ALINES; aline++) begin
      scene = new(rng);
      scene.steady_drift(real'(drift_steps[aline]));
      layer_depth[aline] = 110 + 7 * aline;
      scene.layer.push_back(layer_depth[aline]);
      scene.render(drift, aline, rng);
    end
    drift.prepare(0);
    for (int aline = 0; aline < ALINES; aline++) begin
      if (!in_range(drift_steps[aline]))
        continue;
      expect_sigma(drift, aline, -32 * drift_steps[aline] - 4, -32 * drift_steps[aline] + 4, "steady drift");
      for (int pair = 0; pair < PAIRS; pair++)
        if (drift.offsets[pair][aline] != -pair * drift_steps[aline])
          fail($sformatf("stimulus drift A-line %0d pair %0d: model offset %0d, expected %0d", aline, pair,
                         drift.offsets[pair][aline], -pair * drift_steps[aline]));
    end

    // DR-2: a different shift in each A-line of a repeat
    shifts = new("shifts");
    for (int aline = 0; aline < ALINES; aline++) begin
      scene = new(rng);
      scene.steady_drift(-shift_steps[aline]);
      scene.layer.push_back(90 + 20 * aline);
      scene.layer_mix = 50;
      scene.render(shifts, aline, rng);
    end
    shifts.prepare(0);
    expect_sigma(shifts, 0, -164, -156, "shift -5");
    expect_sigma(shifts, 1, 92, 100, "shift +3");
    if (HALF >= 8)
      expect_sigma(shifts, 2, 224, 256, "shift +7.5");
    expect_sigma(shifts, 3, -4, 4, "shift 0");

    // edge lag, tie, extreme amplitudes, zero against full scale
    limits = new("limits");
    scene = new(rng);
    scene.steady_drift(-real'(HALF));
    scene.render(limits, 0, rng);
    tie_line(limits, 1, 3, rng);
    extreme_line(limits, 2, rng);
    for (int rep = 0; rep < REPEATS; rep++)
      for (int depth = 0; depth < DEPTHS; depth++)
        limits.set_level(rep, 3, depth, rep < 2 ? 0 : FULL_SCALE);
    limits.prepare(0);
    expect_sigma(limits, 0, 32 * HALF, 32 * HALF, "edge lag");
    expect_sigma(limits, 1, -32 * 3 - 16, -32 * 3 + 16, "tie between -3 and +3");
    expect_sigma(limits, 3, 0, 0, "all lags equal");

    // pedestal with one scatterer, subpixel drifts, and a flat full-band sum where D is 0
    pedestal = new("pedestal");
    pedestal_line(pedestal, 0, 100, pedestal_step);
    for (int aline = 1; aline < 3; aline++) begin
      scene = new(rng, 200, 2600, 1.6);
      scene.steady_drift(subpixel_steps[aline - 1]);
      scene.render(pedestal, aline, rng);
    end
    flat_sum_line(pedestal, 3, 130, rng);
    pedestal.prepare(0);
    expect_sigma(pedestal, 0, 32 * pedestal_step, 32 * pedestal_step, "pedestal");
    expect_sigma(pedestal, 3, 0, 0, "flat full-band sum");
    fraction_seen = 0;
    for (int aline = 1; aline < 3; aline++)
      for (int pair = 0; pair < PAIRS; pair++)
        if (pedestal.sigmas[pair][aline] % 32 != 0)
          fraction_seen = 1;
    if (!fraction_seen)
      fail("stimulus: no subpixel shift in the pedestal block");

    // probes on the rounding edge of the correlation term, in both lanes
    rounding = new("rounding");
    probe_depths = '{40, 90, 160, 210};
    for (int aline = 0; aline < ALINES; aline++)
      rounding_line(rounding, aline, probe_depths, rng);
    rounding.prepare(0);
    model = new(LAGS);
    foreach (rounding.pixels[rep, aline, depth])
      model.set_pixel(rep, aline, depth, rounding.pixels[rep][aline][depth]);
    model.compute(0);
    for (int aline = 0; aline < ALINES; aline++) begin
      expect_sigma(rounding, aline, 0, 0, "static tissue with edge probes");
      foreach (probe_depths[probe]) begin
        word = model.map_word(PAIRS - 1, aline, probe_depths[probe]);
        probe_sum = int'(word[15:0]);
        if (octa_model_pkg::map_byte(probe_sum, 0, 0) == octa_model_pkg::map_byte(probe_sum + EDGE_TERMS, 0, 0))
          fail($sformatf("stimulus: the probe at A-line %0d depth %0d does not move its byte by %0d counts", aline,
                         probe_depths[probe], EDGE_TERMS));
      end
    end

    print_sigmas(drift);
    print_sigmas(shifts);
    print_sigmas(limits);
    print_sigmas(pedestal);

    power_on();
    start_stream();
    send(drift);
    send(shifts);
    send(limits);
    send(pedestal);
    send(rounding);
    wait_maps(1400.0);
    if (maps_checked != 5)
      fail($sformatf("%0d of 5 maps checked", maps_checked));

    for (int aline = 0; aline < ALINES; aline++)
      if (in_range(drift_steps[aline]))
        expect_layer(drift, aline, layer_depth[aline] + drift_steps[aline],
                     3 * (drift_steps[aline] < 0 ? -drift_steps[aline] : drift_steps[aline]) + 2);
      else
        note($sformatf("drift A-line %0d: %0d pixels per repeat lies beyond the capture range, the map alone is checked",
                       aline, drift_steps[aline]));
    expect_level(limits, 3, 85, "zero against full scale");
    expect_level(pedestal, 0, 0, "false decorrelation on the pedestal");
    expect_layer(pedestal, 3, 130, 0);
  endtask

  // resets

  // The first access captures on the first ring edge after rst_n rises. The second reads back
  // what the first loaded, and writes run again so that a lost first access does not end the run.
  task automatic first_access_after_reset();
    ring_access(control(1, 0, 0));
    expect_flags(0, 0, 0, 0, "first access after rst_n");
    ring_access(control(1, 0, 0));
    if (!image_bit(RUN))
      fail("the access on the first ring edge after rst_n did not load run");
    expect_stall_fall("run set after rst_n");
  endtask

  // Each reset loads after the previous block's map has left, and the block it abandons is sent
  // again from its first word.
  task automatic run_resets();
    link_block blocks [8];
    int restarts_before;
    int abandoned;
    int falls;
    foreach (blocks[index]) begin
      blocks[index] = tissue_block($sformatf("resets%0d", index), 1.0, 2, 60);
      blocks[index].prepare(0);
    end

    power_on();
    start_stream();

    // rst_n alone in mid-traffic at its minimum length, then an access on the first ring edge that the ring samples after it
    send(blocks[0]);
    wait_word(blocks[0], 1000 + rng.below(6000));
    restarts_before = restarts;
    chip_reset_at_ring(RESET_LENGTH);
    first_access_after_reset();
    expect_bist(0, 0, "after rst_n");
    expect_streaming(0, "after rst_n");
    wait_restart(restarts_before);
    wait_streaming();

    // each soft reset alone, and run cleared, in mid-traffic
    send(blocks[1]);
    restart_pulse(blocks[1], 5200 + rng.below(2500), 1, 1, 0, "core soft reset");
    send(blocks[2]);
    restart_pulse(blocks[2], 2 * 2048 + 512 + 200, 1, 0, 1, "link soft reset at A-line 1 pixel 100 of repeat 2");
    send(blocks[3]);
    restart_pulse(blocks[3], 5200 + rng.below(2500), 0, 0, 0, "run cleared");

    // link soft reset during a readout: that map is abandoned and the next block is exact
    send(blocks[4]);
    send(blocks[5]);
    abandoned = bytes_abandoned;
    restart_pulse(blocks[4], READOUT_WORD, 1, 0, 1, "link soft reset during a readout");
    if (blocks[4].received_count != 0 || bytes_abandoned == abandoned)
      fail("stimulus: the link soft reset did not fall within the readout");
    note($sformatf("%0d map bytes abandoned by the link soft reset", bytes_abandoned - abandoned));

    // both soft resets together at their minimum length
    send(blocks[6]);
    restart_pulse(blocks[6], 5200 + rng.below(2500), 1, 1, 1, "core and link soft resets together");

    // rst_n while both soft resets are set
    send(blocks[7]);
    access_at_word(blocks[7], 5200 + rng.below(2500), control(1, 1, 1));
    expect_stall_rise("both soft resets before rst_n");
    chip_reset_at_ring(RESET_LENGTH);
    first_access_after_reset();
    wait_streaming();

    wait_maps();
    foreach (blocks[index])
      if (index != 4)
        expect_map(blocks[index], "after a reset");

    // rst_n while ring_clk is stopped: the ring's registers clear without a ring edge, so link_stall
    // stays high until the ring clock runs again and the host sets run
    ring_stopped = 1;
    #(RING_PERIOD);
    restarts_before = restarts;
    falls = stall_falls;
    rst_n = 0;
    #(RESET_LENGTH);
    rst_n = 1;
    loaded = '0;
    link_cycles_wait(200);
    if (stall_falls != falls || stall_seen !== 1'b1)
      fail("link_stall fell after rst_n while ring_clk was stopped");
    if (restarts == restarts_before)
      fail("no restart after rst_n while ring_clk was stopped");
    ring_stopped = 0;
    ring_settle();
    ring_access(control(1, 0, 0));
    expect_flags(0, 0, 0, 0, "first access after rst_n with ring_clk stopped");
    expect_stall_fall("run set after rst_n with ring_clk stopped");
    wait_streaming();
    if (words_beyond != 0)
      fail($sformatf("%0d words accepted while the logic was in reset", words_beyond));
  endtask

  // each reset swept across the phases of a link-to-core transfer
  task automatic run_reset_phase();
    link_block block;
    int restarts_before;
    int steps;
    if (!$value$plusargs("steps=%d", steps))
      steps = 16;
    block = tissue_block("phase", 1.0, 2, 60);
    block.prepare(0);

    power_on();
    start_stream();
    send(block);

    // rst_n at its minimum length, starting step half core periods after a word transfer
    for (int step = 0; step < steps; step++) begin
      wait_word(block, 300 + 17 * step);
      @(posedge link_clk);
      #(0.1 + step * core_period / 2.0);
      restarts_before = restarts;
      rst_n = 0;
      #(RESET_LENGTH);
      rst_n = 1;
      loaded = '0;
      ring_settle();
      ring_access(control(1, 0, 0));
      expect_flags(0, 0, 0, 0, $sformatf("rst_n step %0d", step));
      expect_stall_fall($sformatf("rst_n step %0d", step));
      wait_restart(restarts_before);
      wait_streaming();
    end

    // soft resets, the ring clock shifted by a third of a core period each step
    for (int step = 0; step < steps / 2 + 1; step++) begin
      ring_stretch = step * core_period / 3.0;
      restart_pulse(block, 2800 + 23 * step, 1, step % 3 != 1, step % 3 != 0, $sformatf("soft reset step %0d", step));
    end

    wait_maps();
    expect_map(block, "after the reset sweep");
    if (words_beyond != 0)
      fail($sformatf("%0d words accepted while the logic was in reset", words_beyond));
  endtask

  // link

  function automatic link_block length_block(string name);
    link_block block;
    block = tissue_block(name, 1.0, 2, 60);
    block.half_pixel[0][1] = 1;
    block.sent_pixels[0][1] = 255;
    block.sent_pixels[1][2] = 200;
    block.sent_pixels[2][0] = 300;
    block.sent_pixels[3][1] = 100;
    block.half_pixel[3][1] = 1;
    block.sent_pixels[2][3] = 290;
    block.half_pixel[2][3] = 1;
    for (int index = 0; index < 50; index++) begin
      block.extra_pixels[2][0].push_back(48'(rng.next()) ^ (48'(rng.next()) << 24));
      block.extra_pixels[2][3].push_back(48'(rng.next()) ^ (48'(rng.next()) << 24));
    end
    return block;
  endfunction

  // A-line 2 of repeat 1 with one complete pixel, A-line 1 of repeat 2 with its link_start word alone.
  // A-lines 0 and 3 lose four pixels in every repeat, so that each buffer in turn holds short A-lines of
  // the later repeat of a pair over the full A-lines that earlier blocks left there. Much shorter
  // repeats would arrive before the previous pair's passes end and raise overrun.
  function automatic link_block empty_line_block(string name);
    link_block block;
    block = tissue_block(name, 1.0, 2, 60);
    block.sent_pixels[1][2] = 1;
    block.sent_pixels[2][1] = 0;
    block.half_pixel[2][1] = 1;
    for (int rep = 0; rep < REPEATS; rep++) begin
      block.sent_pixels[rep][0] = 252;
      block.sent_pixels[rep][3] = 252;
    end
    return block;
  endfunction

  // The link run's overflow window. The fpga model ignores link_stall for OVERFLOW_WINDOW link cycles,
  // but its restart rule still holds: after RESTART_STALL link cycles of stall it stops and waits for
  // the stall to fall. So in one stall it sends RESTART_STALL words, 16 pixels, the pixel FIFO's depth,
  // and whether they overflow the FIFO depends on what the slowed core takes meanwhile. The core runs at
  // OVERFLOW_CORE_PERIOD for the window, whatever its own period: in RESTART_STALL link cycles it then
  // takes ALLOWANCE pixels, so the FIFO gains 12 entries in each ignored stall, and a chip that raises
  // link_stall with fewer than 12 entries free overflows (the allowance's 4 words need 2; this chip keeps
  // 6). At the core's own period of 7.5 ns an eightfold slow-down (60 ns) took 10.7 pixels in that time,
  // and the FIFO gained 5.3 entries, fewer than the 6 free: no word met a full FIFO.
  localparam int PIXEL_FIFO_ENTRIES = 16;
  localparam int OVERFLOW_WINDOW = 150;
  localparam real OVERFLOW_CORE_PERIOD = RESTART_STALL * LINK_PERIOD / ALLOWANCE;

  task automatic run_link();
    link_block gaps;
    link_block lengths;
    link_block empty;
    link_block flow;
    link_block overflow;
    longint window_start_cycles;
    int window_cycles;

    gaps = tissue_block("gaps", 2.0, 3, 60);
    gaps.prefix_words = 5;
    gaps.prepare(0);
    lengths = length_block("lengths");
    lengths.prepare(0);
    flow = tissue_block("flow", 2.0, 3, 60);
    flow.prepare(0);
    overflow = tissue_block("overflow", 1.0, 3, 60);
    overflow.prefix_words = 7;
    overflow.prepare(0);
    empty = empty_line_block("empty_lines");
    empty.prepare(0);
    if (empty.lengths[1][2] != 1 || empty.lengths[2][1] != 0)
      fail($sformatf("stimulus: block empty_lines has A-lines of %0d and %0d pixels, not 1 and 0", empty.lengths[1][2],
                     empty.lengths[2][1]));

    // random gaps and a random part of the allowance used, words before the first link_start
    power_on();
    gap_percent = 35;
    random_allowance = 1;
    send(gaps);
    start_stream();
    send(lengths);
    wait_sent(gaps);
    gap_percent = 0;

    // short, long and half-pixel A-lines, read and cleared in one access
    wait_sent(lengths);
    send(empty);
    ring_access(control(1, 0, 0, 0, 1));
    expect_flags(0, 1, 0, 0, "after short and long A-lines");
    if (!(send_queue.size() > 0 && send_queue[0] == empty && send_index < empty.start_word(1, 2)))
      fail("stimulus: block empty_lines reached its short A-lines before the flags were cleared");
    ring_access(control(1, 0, 0));
    expect_flags(0, 0, 0, 0, "after clear_flags");

    // A-lines of one complete pixel and of none, then a block of full A-lines
    wait_sent(empty);
    send(flow);
    ring_access(control(1, 0, 0));
    expect_flags(0, 1, 0, 0, "after A-lines of 1 and 0 pixels");
    ring_access(control(1, 0, 0, 0, 1));
    ring_access(control(1, 0, 0));
    expect_flags(0, 0, 0, 0, "after clear_flags");

    // flow-control stalls while the core clock is slowed
    wait_word(flow, 3000);
    core_scale = 8.0;
    link_cycles_wait(200);
    core_scale = 1.0;
    wait_word(flow, 6000);
    core_scale = 8.0;
    link_cycles_wait(200);
    core_scale = 1.0;
    send(overflow);
    wait_word(overflow, 100);
    ring_access(control(1, 0, 0));
    expect_flags(0, 0, 0, 0, "after a block of full A-lines");
    wait_word(overflow, 2500);
    expect_map(lengths, "after short and long A-lines");
    expect_map(empty, "after A-lines of 1 and 0 pixels");
    expect_map(flow, "after flow-control stalls");
    if (flow_stalls == 0)
      fail("stimulus: no flow-control stall while the core clock was slowed");
    if (longest_flow_stall >= RESTART_STALL)
      fail($sformatf("flow-control stall of %0d link cycles", longest_flow_stall));
    note($sformatf("%0d flow-control stalls, the longest %0d link cycles", flow_stalls, longest_flow_stall));

    // words beyond the allowance into a full pixel FIFO, then a link soft reset
    if (!(send_queue.size() > 0 && send_queue[0] == overflow &&
          overflow.words.size() - send_index >= OVERFLOW_WINDOW))
      fail($sformatf("stimulus: fewer than %0d words of block overflow are left for the overflow window",
                     OVERFLOW_WINDOW));
    window_start_cycles = core_cycles;
    window_pixels = 0;
    window_last_index = -2;
    overflow_window = 1;
    core_scale = OVERFLOW_CORE_PERIOD / core_period;
    ignore_stall = 1;
    link_cycles_wait(OVERFLOW_WINDOW);
    ignore_stall = 0;
    core_scale = 1.0;
    overflow_window = 0;
    window_cycles = int'(core_cycles - window_start_cycles);
    // the core takes at most one pixel a core cycle, so more pixels than the FIFO's entries beyond
    // that fill it and drop one, whatever it held when the window opened
    if (window_pixels - window_cycles <= PIXEL_FIFO_ENTRIES)
      fail($sformatf("stimulus: the overflow window sent %0d pixels in %0d core cycles, %s %0d entries",
                     window_pixels, window_cycles, "too few to fill a pixel FIFO of", PIXEL_FIFO_ENTRIES));
    note($sformatf("overflow window: %0d pixels sent in %0d core cycles of %0.1f ns", window_pixels, window_cycles,
                   OVERFLOW_CORE_PERIOD));
    ring_access(control(1, 0, 1));
    expect_stall_rise("link soft reset after the overflow");
    ring_access(control(1, 0, 0));
    expect_flags(0, -1, 1, 0, "after words beyond the allowance");
    expect_stall_fall("link soft reset cleared");
    ring_access(control(1, 0, 0, 0, 1));
    ring_access(control(1, 0, 0));
    expect_flags(0, 0, 0, 0, "after clear_flags");

    random_allowance = 0;
    wait_maps();
    expect_map(overflow, "after the overflow and the link soft reset");
  endtask

  // ring

  task automatic run_ring();
    link_block lengths;
    link_block overrun;
    link_block last;
    bit [RING_BITS-1:0] value;
    int falls;

    lengths = length_block("ring_lengths");
    lengths.prepare(0);
    overrun = tissue_block("overrun", 1.0, 2, 60);
    overrun.checked = 0;
    overrun.prepare(0);
    last = tissue_block("ring_last", 1.0, 2, 60);
    last.prepare(0);

    // reset values, then every writable field
    power_on();
    noise_floor = 'h1555;
    ring_access(control(1, 0, 1));
    if (image[47:0] !== '0)
      fail($sformatf("first access after rst_n reads %012h below bit 48", image[47:0]));
    noise_floor = 'h2aaa;
    ring_access(control(0, 1, 0));
    noise_floor = 'h3fff;
    ring_access(control(1, 1, 1));
    noise_floor = 0;
    value = control(1, 0, 0);
    value[15:5] = '1;
    value[31:30] = '1;
    value[RING_BITS-1:32] = '1;
    ring_access(value);
    ring_access(control(1, 0, 0));
    expect_bist(0, 0, "after read-only bits were written 1");
    expect_flags(0, 0, 0, 0, "after read-only bits were written 1");
    wait_streaming();
    ring_access(control(1, 0, 0));
    expect_streaming(1, "stream running");

    // polls that write the same values leave the stream alone
    send(lengths);
    send(overrun);
    wait_word(lengths, 1000);
    falls = stall_falls;
    ring_access(control(1, 0, 0));
    ring_access(control(1, 0, 0));
    expect_streaming(1, "polls during traffic");
    expect_flags(0, 1, 0, 0, "after a half pixel");
    if (stall_falls != falls || stall_run != 0)
      fail("link_stall rose during polls that wrote the same values");

    // bist_refused
    ring_access(control(1, 0, 0, 1));
    ring_access(control(1, 0, 0));
    expect_flags(0, 1, 0, 1, "after a start without core_soft_reset");
    expect_bist(0, 0, "after a refused start");

    // overrun, with the core clock slowed across repeats 1 and 2
    wait_word(overrun, 2048);
    core_scale = 4.0;
    wait_word(overrun, 6500);
    core_scale = 1.0;
    ring_access(control(1, 0, 0));
    expect_flags(1, 1, 0, 1, "after a slow pair");
    expect_map(lengths, "polls during traffic");

    // clear_flags, then a restart that streaming shows
    wait_sent(overrun);
    ring_access(control(1, 1, 0, 0, 1));
    expect_stall_rise("core soft reset after the overrun");
    ring_access(control(1, 1, 0));
    expect_flags(0, 0, 0, 0, "after clear_flags");
    ring_access(control(1, 1, 0));
    expect_streaming(0, "core soft reset set");
    send(last);
    ring_access(control(1, 0, 0));
    expect_stall_fall("core soft reset cleared");
    wait_streaming();
    ring_access(control(1, 0, 0));
    ring_access(control(1, 0, 0));
    expect_streaming(1, "after the restart");
    wait_maps();
    expect_map(last, "after the overrun and a restart");
  endtask

  // memory BIST

  task automatic poll_until_done(string cause, int limit = 6);
    int polls;
    polls = 0;
    do begin
      ring_access(control(loaded[RUN], loaded[CORE_SOFT_RESET], loaded[LINK_SOFT_RESET]));
      polls++;
    end while (!image_bit(BIST_DONE) && polls < limit);
    if (!image_bit(BIST_DONE))
      fail($sformatf("bist_done not set after %0d polls (%s)", polls, cause));
    expect_bist(1, 0, cause);
  endtask

  task automatic run_bist();
    bist_result_t model;
    link_block blocks [3];
    longint start_cycle;
    int restarts_before;
    int falls;
    int abandoned;

    model = bist_run();
    for (int sram = 0; sram < SRAMS; sram++)
      note($sformatf("model signature %s %016h", sram_name(sram), model.signature[sram]));
    if (model.fail)
      fail("model: the fault-free march fails");
    foreach (blocks[index]) begin
      blocks[index] = tissue_block($sformatf("bist%0d", index), 1.0, 2, 60);
      blocks[index].prepare(0);
    end

    power_on();
    start_stream();

    // bist_start with core_soft_reset during a readout: the restart comes first, then the run, so
    // the map bytes that leave before the stream reset are still right
    send(blocks[0]);
    send(blocks[1]);
    restarts_before = restarts;
    abandoned = bytes_abandoned;
    access_at_word(blocks[0], READOUT_WORD, control(1, 1, 0, 1));
    start_cycle = core_cycles;
    expect_stall_rise("bist_start with core_soft_reset");
    falls = stall_falls;

    // DR-6: polls during the run that write core_soft_reset 0 and run 1
    ring_access(control(1, 0, 0));
    expect_bist(0, 1, "poll on the next ring edge after the start");
    if (stall_falls != falls)
      fail("link_stall fell during the BIST run");
    ring_access(control(1, 0, 0));
    expect_bist(0, 1, "poll during the run");
    poll_until_done("run during traffic");
    expect_signatures(model, "run during traffic");
    if (restarts == restarts_before)
      fail("no restart before the BIST run");
    if (blocks[0].received_count != 0 || bytes_abandoned == abandoned)
      fail("stimulus: the BIST start did not fall within a readout");
    wait_streaming();
    if (core_cycles - start_cycle < 10240)
      fail($sformatf("link_stall fell %0d core cycles after the start, before the march could end",
                     core_cycles - start_cycle));

    // a start without core_soft_reset is refused and leaves done, fail and the signatures
    wait_word(blocks[1], 3000);
    restarts_before = restarts;
    ring_access(control(1, 0, 0, 1));
    ring_access(control(1, 0, 0));
    expect_flags(0, 0, 0, 1, "start without core_soft_reset");
    expect_bist(1, 0, "start without core_soft_reset");
    expect_signatures(model, "after a refused start");
    if (restarts != restarts_before)
      fail("a refused start restarted the stream");
    ring_access(control(1, 0, 0, 0, 1));
    wait_sent(blocks[1]);
    send(blocks[2]);
    wait_word(blocks[2], 3000);
    expect_map(blocks[1], "after the BIST run during a readout");

    // DR-3 and DR-8: core soft reset first, then two runs, each polled on the next ring edge
    ring_access(control(1, 1, 0));
    expect_stall_rise("core soft reset before the BIST");
    falls = stall_falls;
    ring_access(control(1, 1, 0, 1));
    ring_access(control(1, 1, 0));
    expect_bist(0, 1, "poll on the next ring edge after the first start");
    poll_until_done("first of two runs");
    expect_signatures(model, "first of two runs");

    // The second start is loaded with the core clock at eight times its period, still faster than
    // the ring clock, so the core's done of the first run is seen for several ring cycles after the
    // load. The ring must not take it for the end of the second run.
    core_scale = 8.0;
    ring_access(control(1, 1, 0, 1));
    fork
      begin
        #(20.0 * RING_PERIOD);
        core_scale = 1.0;
      end
    join_none
    ring_access(control(1, 1, 0));
    expect_bist(0, 1, "poll on the next ring edge after the second start");
    if (image[RING_BITS-1:48] != 0)
      fail("signatures read nonzero after the second start");
    ring_access(control(1, 1, 0));
    expect_bist(0, 1, "poll during the second run");
    poll_until_done("second of two runs");
    expect_signatures(model, "second of two runs");

    // a start while a run is busy starts nothing new, and done is set when the run ends
    ring_access(control(1, 1, 0, 1));
    ring_access(control(1, 1, 0, 1));
    ring_access(control(1, 1, 0));
    expect_bist(0, 1, "poll after a start during a run");
    ring_access(control(1, 1, 0));
    expect_bist(1, 0, "poll after the run in progress ended");
    expect_signatures(model, "run with a start during it");
    if (stall_falls != falls)
      fail("link_stall fell while the core soft reset was set");
    ring_access(control(1, 0, 0));
    expect_stall_fall("core soft reset cleared after the BIST");
    wait_maps();
    expect_map(blocks[2], "after two BIST runs");
  endtask

  // BIST starts that must wait for the restart: one loaded while link_clk is stopped, and one swept
  // from before the first map byte of a readout to after it. The map bytes that leave before the
  // stream reset are checked like any others.
  task automatic run_bist_restart();
    bist_result_t model;
    link_block reference;
    link_block block;
    realtime latency;
    realtime load_time;
    realtime offset_seen;
    int offsets [];
    int restarts_before;
    int prefix_bytes;

    model = bist_run();
    reference = tissue_block("readout_reference", 1.0, 2, 60);
    reference.prepare(0);

    power_on();
    start_stream();

    // without link_clk the restart cannot reach the stream reset, so the run stays pending
    link_stopped = 1;
    ring_access(control(1, 1, 0, 1));
    ring_access(control(1, 1, 0));
    expect_bist(0, 1, "start while link_clk is stopped");
    ring_access(control(1, 1, 0));
    ring_access(control(1, 1, 0));
    expect_bist(0, 1, "start while link_clk is stopped, after the length of a run");
    link_stopped = 0;
    expect_stall_rise("link_clk running again");
    poll_until_done("run after link_clk started again");
    expect_signatures(model, "run after link_clk started again");
    ring_access(control(1, 0, 0));
    expect_stall_fall("core soft reset cleared after the BIST");
    wait_streaming();

    send(reference);
    wait_maps();
    expect_map(reference, "latency of the readout");
    latency = reference.first_byte_time - reference.arrival_time;
    note($sformatf("first map byte %0.1f ns after the word that completes the block", latency));

    // load times in link cycles after the first map byte that the block would give
    offsets = '{-12, -6, 0};
    prefix_bytes = 0;
    foreach (offsets[attempt]) begin
      block = tissue_block($sformatf("readout%0d", attempt), 1.0, 2, 60);
      block.prepare(0);
      block.hold_word = block.arrival_word;
      send(block);
      wait_word(block, block.arrival_word - 600);

      // the load edge of an access started here is 499 ring cycles away
      @(posedge ring_clk);
      load_time = $realtime + 499.0 * RING_PERIOD;
      block.hold_until = load_time - real'(offsets[attempt]) * LINK_PERIOD - latency - LINK_PERIOD;
      restarts_before = restarts;
      ring_access(control(1, 1, 0, 1));
      offset_seen = ring_load_time - block.arrival_time - latency;
      if (ring_load_time != load_time)
        fail($sformatf("stimulus: load at %0.1f ns, planned at %0.1f ns", ring_load_time, load_time));
      if (block.arrival_time > block.hold_until + 2.0 * LINK_PERIOD)
        fail($sformatf("stimulus: block %s completed %0.1f ns after its planned time", block.name,
                       block.arrival_time - block.hold_until));
      expect_stall_rise("bist_start with core_soft_reset near a readout");
      poll_until_done($sformatf("run near the readout of block %s", block.name));
      expect_signatures(model, $sformatf("run near the readout of block %s", block.name));
      if (restarts == restarts_before)
        fail("no restart before the BIST run");
      note($sformatf("block %s: load %0.1f ns after the expected first map byte, %0d bytes left before the restart",
                     block.name, offset_seen, block.abandoned_bytes));
      prefix_bytes += block.abandoned_bytes;
      ring_access(control(1, 0, 0));
      expect_stall_fall("core soft reset cleared after the BIST");
      wait_streaming();
    end
    if (prefix_bytes == 0)
      fail("stimulus: no map byte left before a restart near the start of a readout");
  endtask

  // A stuck read bit in one SRAM, from the SRAM models in tb, must give bist_fail and the model's
  // signatures. The kit's own models ignore the fault plusargs, and this run then fails.
  task automatic run_bist_fault();
    bist_result_t model;
    string name;
    int sram;
    int address;
    int fault_bit;
    int value;
    sram = -1;
    if (!$value$plusargs("fault_sram=%s", name))
      name = "";
    for (int index = 0; index < SRAMS; index++)
      if (sram_name(index) == name)
        sram = index;
    if (sram < 0 || !$value$plusargs("fault_address=%d", address) || !$value$plusargs("fault_bit=%d", fault_bit) ||
        !$value$plusargs("fault_value=%d", value)) begin
      fail("bist_fault needs +fault_sram, +fault_address, +fault_bit and +fault_value");
      return;
    end
    model = bist_run(sram, address, fault_bit, value);
    if (!model.fail)
      fail("stimulus: the stuck bit does not fail the march");

    power_on();
    start_stream();
    ring_access(control(1, 1, 0));
    ring_access(control(1, 1, 0, 1));
    poll_until_done($sformatf("run with a stuck bit in %s", name));
    expect_signatures(model, $sformatf("run with a stuck bit in %s", name));
    ring_access(control(1, 0, 0));
    expect_stall_fall("core soft reset cleared after the BIST");
    wait_streaming();
  endtask

  // noise floor

  // A-line 0 below the floor, A-line 1 above, A-line 2 half and half, A-line 3 with probes on the
  // threshold: every eighth depth sums to exactly 3F over repeats 1 to 3, the next probe to 3F - 1
  function automatic link_block floor_block(string name, int floor);
    link_block block;
    line_scene scene;
    int quarter;
    int swing;
    block = new(name);
    scene = new(rng);
    scene.layer.push_back(120);
    scene.layer_mix = 60;
    scene.render(block, 1, rng);
    scene = new(rng);
    scene.render(block, 2, rng);
    for (int rep = 0; rep < REPEATS; rep++)
      for (int depth = 0; depth < DEPTHS; depth++) begin
        block.set_pixel(rep, 0, depth, rng.range(0, 90), rng.range(0, 90), rng.range(0, 90), rng.range(0, 90));
        if (depth < DEPTHS / 2)
          block.set_pixel(rep, 2, depth, rng.range(0, 90), rng.range(0, 90), rng.range(0, 90), rng.range(0, 90));
      end
    scene = new(rng);
    scene.render(block, 3, rng);
    quarter = floor / 4;
    for (int depth = 0; depth < DEPTHS; depth += 4) begin
      if (depth % 8 != 0 && depth % 8 != 4)
        continue;
      for (int rep = 0; rep < REPEATS; rep++) begin
        swing = rng.range(0, quarter / 2);
        block.set_pixel(rep, 3, depth, quarter + swing, quarter - swing, quarter - swing,
                        quarter + swing - (depth % 8 == 4 && rep == 2 ? 1 : 0));
      end
    end
    return block;
  endfunction

  task automatic expect_floor(link_block block);
    octa_block_model model;
    bit [31:0] word;
    int masked;
    int on_threshold;
    int below_threshold;
    model = new(LAGS);
    foreach (block.pixels[rep, aline, depth])
      model.set_pixel(rep, aline, depth, block.pixels[rep][aline][depth]);
    model.compute(0);
    masked = 0;
    on_threshold = 0;
    below_threshold = 0;
    for (int aline = 0; aline < ALINES; aline++)
      for (int depth = 0; depth < DEPTHS; depth++) begin
        word = model.map_word(PAIRS - 1, aline, depth);
        if (word[31:16] < 3 * block.noise_floor) begin
          if (block.received[aline * DEPTHS + depth] != 0)
            fail($sformatf("block %s A-line %0d depth %0d: structure %0d below the floor, byte %0d", block.name,
                           aline, depth, word[31:16], block.received[aline * DEPTHS + depth]));
          if (model.map_byte_at(aline * DEPTHS + depth) != 0)
            masked++;
        end
        if (aline == 3 && word[31:16] == 3 * block.noise_floor && block.received[aline * DEPTHS + depth] != 0)
          on_threshold++;
        if (aline == 3 && word[31:16] == 3 * block.noise_floor - 1 && model.map_byte_at(aline * DEPTHS + depth) != 0)
          below_threshold++;
      end
    note($sformatf("block %s: %0d pixels masked by floor %0d, %0d shown on the threshold, %0d masked one below",
                   block.name, masked, block.noise_floor, on_threshold, below_threshold));
    if (masked < 100 || on_threshold == 0 || below_threshold == 0)
      fail($sformatf("stimulus: block %s does not exercise the noise floor", block.name));
  endtask

  task automatic run_noise_floor();
    link_block first;
    link_block second;
    first = floor_block("floor2000", 2000);
    first.prepare(2000);
    second = floor_block("floor700", 700);
    second.prepare(700);

    power_on();
    noise_floor = 2000;
    start_stream();
    send(first);
    send(second);

    // a new floor loaded during the first readout applies from the next readout
    noise_floor = 700;
    access_at_word(first, READOUT_WORD, control(1, 0, 0));
    if (!(map_queue.size() > 0 && map_queue[0] == first && map_index > 0))
      fail("stimulus: the floor was not loaded during the readout");
    wait_maps();
    expect_map(first, "floor 2000");
    expect_map(second, "floor 700");
    expect_floor(first);
    expect_floor(second);
  endtask
