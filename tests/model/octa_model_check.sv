module octa_model_check;
  import octa_model_pkg::*;

  int failures = 0;
  bit [31:0] random_state = 32'h1234_5678;

  function automatic int next_random(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  function automatic void expect_equal(string name, longint actual, longint expected);
    if (actual != expected) begin
      $display("FAIL %s: %0d, expected %0d", name, actual, expected);
      failures++;
    end
  endfunction

  function automatic pixel_t flat_pixel(int sum);
    return make_pixel(sum / 4, sum / 4, sum / 4, sum - 3 * (sum / 4));
  endfunction

  // pedestal

  task automatic check_pedestal(int lags, int expected);
    aline_t previous;
    aline_t current;
    correlation_t lag_sums;
    for (int depth = 0; depth < DEPTHS; depth++) begin
      previous[depth] = flat_pixel(depth == 100 ? 2000 : 1000);
      current[depth] = flat_pixel(depth == 92 ? 2000 : 1000);
    end
    correlate(current, DEPTHS, previous, DEPTHS, lags, lag_sums);
    expect_equal($sformatf("pedestal sigma, LAGS %0d", lags), fit_shift(lag_sums, lags), expected);
    $display("pedestal LAGS %0d: peak lag %0d, sigma %0d", lags, peak_lag(lag_sums, lags),
             fit_shift(lag_sums, lags));
  endtask

  // correlation term

  task automatic check_terms();
    int worst;
    int error;
    longint exact;
    for (int value = 0; value < 4096; value++) begin
      expect_equal($sformatf("term A = B = %0d", value), correlation_term(value, value), 4096);
      if (value > 0) begin
        expect_equal($sformatf("term A = 0, B = %0d", value), correlation_term(0, value), 0);
        expect_equal($sformatf("term A = %0d, B = 0", value), correlation_term(value, 0), 0);
      end
    end

    worst = 0;
    for (int sample = 0; sample < 200000; sample++) begin
      int current;
      int previous;
      current = next_random(4095) + 1;
      previous = next_random(4095) + 1;
      exact = (2 * longint'(current) * previous * 8192 / (longint'(current) * current + longint'(previous) * previous) + 1) / 2;
      error = correlation_term(current, previous) - int'(exact);
      if (error < 0)
        error = -error;
      if (error > worst)
        worst = error;
    end
    $display("correlation term: largest error against 2AB/(A^2+B^2) rounded, %0d of 4096", worst);
    if (worst > 2) begin
      $display("FAIL correlation term error %0d above 2", worst);
      failures++;
    end
  endtask

  // map bytes and means

  task automatic check_map_bytes();
    aline_t line;
    expect_equal("byte, full correlation", map_byte(49152, 100, 0), 0);
    expect_equal("byte, no correlation", map_byte(0, 100, 0), 255);
    expect_equal("byte, half correlation", map_byte(24576, 100, 0), 128);
    expect_equal("byte, structure below 3F", map_byte(0, 101, 34), 0);
    expect_equal("byte, structure at 3F", map_byte(0, 102, 34), 255);

    foreach (line[depth])
      line[depth] = flat_pixel(1000);
    expect_equal("mean, length 256", aline_mean(line, DEPTHS), 1000);
    expect_equal("mean, length 100", aline_mean(line, 100), 391);
    expect_equal("mean, length 0", aline_mean(line, 0), 0);
  endtask

  // drifting speckle with one decorrelating layer

  function automatic pixel_t speckle(int tissue_depth, int rep, int layer);
    int bands [4];
    bit [31:0] hash;
    if (tissue_depth == layer)
      return rep % 2 == 0 ? make_pixel(4000, 100, 4000, 100) : make_pixel(100, 4000, 100, 4000);
    for (int band = 0; band < 4; band++) begin
      hash = 32'(tissue_depth + 1000) * 32'h9e37_79b1 ^ 32'(band) * 32'h85eb_ca6b;
      hash ^= hash >> 15;
      hash *= 32'hc2b2_ae35;
      hash ^= hash >> 13;
      bands[band] = int'(hash % 4096);
    end
    return make_pixel(bands[0], bands[1], bands[2], bands[3]);
  endfunction

  task automatic check_drift(int lags, int drift);
    octa_block_model model;
    int layer;
    int layer_depth;
    int margin;
    int largest_other;
    string name;

    layer = 140;
    layer_depth = layer - drift;
    margin = 3 * (drift < 0 ? -drift : drift) + 2;
    model = new(lags);
    for (int rep = 0; rep < REPEATS; rep++)
      for (int aline = 0; aline < ALINES; aline++)
        for (int depth = 0; depth < DEPTHS; depth++)
          model.set_pixel(rep, aline, depth, speckle(depth + rep * drift + 64 * aline, rep, layer + 64 * aline));
    model.compute(0);

    largest_other = 0;
    for (int aline = 0; aline < ALINES; aline++) begin
      name = $sformatf("drift %0d, LAGS %0d, A-line %0d", drift, lags, aline);
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (model.sigma(pair, aline) - 32 * drift > 2 || model.sigma(pair, aline) - 32 * drift < -2) begin
          $display("FAIL %s: pair %0d sigma %0d, expected %0d within 2", name, pair,
                   model.sigma(pair, aline), 32 * drift);
          failures++;
        end
        expect_equal($sformatf("%s: pair %0d offset", name, pair), model.offset(pair, aline), pair * drift);
      end
      if (model.map_byte_at(aline * DEPTHS + layer_depth) < 200) begin
        $display("FAIL %s: layer byte %0d", name, model.map_byte_at(aline * DEPTHS + layer_depth));
        failures++;
      end
      for (int depth = margin; depth < DEPTHS - margin; depth++)
        if (depth != layer_depth && model.map_byte_at(aline * DEPTHS + depth) > largest_other)
          largest_other = model.map_byte_at(aline * DEPTHS + depth);
    end
    $display("drift %0d, LAGS %0d: sigma %0d %0d %0d, offsets %0d %0d %0d, layer byte %0d, largest other byte %0d",
             drift, lags, model.sigma(0, 0), model.sigma(1, 0), model.sigma(2, 0),
             model.offset(0, 0), model.offset(1, 0), model.offset(2, 0),
             model.map_byte_at(layer_depth), largest_other);
    if (largest_other > 16) begin
      $display("FAIL drift %0d, LAGS %0d: byte %0d off the layer", drift, lags, largest_other);
      failures++;
    end
  endtask

  // different shifts in the four A-lines

  function automatic int knot(int index, int band);
    bit [31:0] hash;
    hash = 32'(index + 5000) * 32'h9e37_79b1 ^ 32'(band) * 32'h85eb_ca6b;
    hash ^= hash >> 15;
    hash *= 32'hc2b2_ae35;
    hash ^= hash >> 13;
    return int'(hash % 4096);
  endfunction

  function automatic pixel_t smooth_tissue(int half_pixels);
    int bands [4];
    int index;
    int fraction;
    index = half_pixels >>> 2;
    fraction = half_pixels & 3;
    for (int band = 0; band < 4; band++)
      bands[band] = (knot(index, band) * (4 - fraction) + knot(index + 1, band) * fraction) / 4;
    return make_pixel(bands[0], bands[1], bands[2], bands[3]);
  endfunction

  task automatic check_aline_shifts(int lags);
    octa_block_model model;
    int half_shifts [4] = '{-10, 6, 15, 0};
    int error;
    model = new(lags);
    for (int rep = 0; rep < REPEATS; rep++)
      for (int aline = 0; aline < ALINES; aline++)
        for (int depth = 0; depth < DEPTHS; depth++)
          model.set_pixel(rep, aline, depth, smooth_tissue(2 * depth + rep * half_shifts[aline] + 1000 * aline));
    model.compute(0);
    for (int aline = 0; aline < ALINES; aline++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        error = model.sigma(pair, aline) - 16 * half_shifts[aline];
        if (error > 3 || error < -3) begin
          $display("FAIL A-line shifts, LAGS %0d, A-line %0d, pair %0d: sigma %0d, expected %0d within 3",
                   lags, aline, pair, model.sigma(pair, aline), 16 * half_shifts[aline]);
          failures++;
        end
      end
      $display("A-line %0d shift %0d/2, LAGS %0d: sigma %0d %0d %0d, offsets %0d %0d %0d", aline,
               half_shifts[aline], lags, model.sigma(0, aline), model.sigma(1, aline), model.sigma(2, aline),
               model.offset(0, aline), model.offset(1, aline), model.offset(2, aline));
    end
  endtask

  // BIST

  task automatic check_bist();
    bist_result_t clean;
    bist_result_t faulty;
    int faults [4][4] = '{'{0, 0, 0, 1}, '{3, 511, 63, 0}, '{6, 257, 31, 1}, '{7, 100, 5, 0}};

    clean = bist_run();
    expect_equal("BIST fail, fault-free", clean.fail, 0);
    for (int sram = 1; sram < SRAMS; sram++)
      if (sram != 6)
        expect_equal($sformatf("BIST signature %s", sram_name(sram)), clean.signature[sram],
                     clean.signature[sram < 6 ? 0 : 6]);
    expect_equal("BIST signature, 64 bits", clean.signature[0], 64'h4112_a8da_fe60_fc44);
    expect_equal("BIST signature, 32 bits", clean.signature[6], 64'h0000_0000_2a4d_3dac);

    foreach (faults[fault]) begin
      faulty = bist_run(faults[fault][0], faults[fault][1], faults[fault][2], faults[fault][3] != 0);
      expect_equal($sformatf("BIST fail, fault %0d", fault), faulty.fail, 1);
      for (int sram = 0; sram < SRAMS; sram++)
        if ((faulty.signature[sram] != clean.signature[sram]) != (sram == faults[fault][0])) begin
          $display("FAIL BIST fault %0d: signature of %s", fault, sram_name(sram));
          failures++;
        end
    end
  endtask

  initial begin
    check_pedestal(17, 256);
    check_pedestal(25, 256);
    check_terms();
    check_map_bytes();
    check_drift(17, 0);
    check_drift(17, 2);
    check_drift(17, -3);
    check_drift(17, 8);
    check_drift(13, -3);
    check_drift(25, 8);
    check_aline_shifts(17);
    check_bist();
    if (failures != 0)
      $fatal(1, "octa_model_check: %0d failures", failures);
    $display("octa_model_check: all checks passed");
    $finish;
  end

endmodule
