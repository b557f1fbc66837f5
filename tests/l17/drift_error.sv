module drift_error;
  import octa_model_pkg::*;
  import octa_tb_pkg::line_scene;
  import octa_tb_pkg::link_block;
  import octa_tb_pkg::random_source;

  localparam int LAYER_DEPTH = 120;

  int lags = 17;
  int half = 8;
  int edge_pixels = 8;
  int seeds = 16;
  int steps_per_pixel = 4;
  int layer_threshold = 20;
  real drift_low;
  real drift_high;
  real inner_limit = 0.125;
  real edge_limit = 0.5;
  real transition = 0.02;
  bit maps = 1;
  int failures = 0;

  function automatic void expect_at_most(string name, real value, real limit);
    if (value > limit) begin
      $display("FAIL %s: %0.4f, limit %0.4f", name, value, limit);
      failures++;
    end
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // four A-lines of fresh tissue, each with the same steady drift
  function automatic link_block drifted_block(int seed, real drift, bit layer);
    link_block block;
    line_scene scene;
    random_source rng;
    rng = new(seed);
    block = new($sformatf("drift %0.2f", drift));
    for (int aline = 0; aline < ALINES; aline++) begin
      scene = new(rng);
      scene.steady_drift(drift);
      if (layer)
        scene.layer.push_back(LAYER_DEPTH + 7 * aline);
      scene.render(block, aline, rng);
    end
    block.build();
    return block;
  endfunction

  // fit error

  // Up to half a pixel short of the edge lag the fit gives the fraction, but in the last hundredths of a
  // pixel before that point the edge lag can already win the peak search and gives no fraction, so the
  // error there runs a little over half a pixel. Past the edge lag the shift stays at the edge lag.
  task automatic measure_fit(output real worst_in [3], output int edge_misses);
    link_block block;
    map_t bytes;
    pair_values_t sigmas;
    pair_values_t offsets;
    real error;
    real worst;
    real sum;
    int samples;
    real drift;
    int edge_sigma;
    int first_step;
    int last_step;
    int zone;
    foreach (worst_in[index])
      worst_in[index] = 0.0;
    edge_misses = 0;
    first_step = $rtoi($ceil(drift_low * steps_per_pixel - 0.001));
    last_step = $rtoi($floor(drift_high * steps_per_pixel + 0.001));
    for (int step = first_step; step <= last_step; step++) begin
      drift = real'(step) / steps_per_pixel;
      edge_sigma = drift < 0.0 ? 32 * edge_pixels : -32 * edge_pixels;
      worst = 0.0;
      sum = 0.0;
      samples = 0;
      for (int seed = 1; seed <= seeds; seed++) begin
        block = drifted_block(seed, drift, 0);
        block_map(lags, block.pixels, block.lengths, 0, bytes, sigmas, offsets);
        foreach (sigmas[pair, aline]) begin
          error = magnitude(real'(sigmas[pair][aline]) / 32.0 + drift);
          sum += error;
          samples++;
          if (error > worst)
            worst = error;
          if (magnitude(drift) > real'(half) && sigmas[pair][aline] != edge_sigma)
            edge_misses++;
        end
      end
      $display("fit lags %0d drift %0.3f samples %0d max_error %0.4f mean_error %0.4f", lags, drift, samples, worst,
               sum / samples);
      zone = magnitude(drift) <= real'(half) - 0.5 - transition + 0.0001 ? 0
           : magnitude(drift) < real'(half) - 0.5 ? 1
           : magnitude(drift) <= real'(half) ? 2 : 3;
      if (zone < 3 && worst > worst_in[zone])
        worst_in[zone] = worst;
    end
    $display("fit lags %0d range inner to %0.3f max_error %0.4f", lags, real'(half) - 0.5 - transition, worst_in[0]);
    $display("fit lags %0d range transition to %0.3f max_error %0.4f", lags, real'(half) - 0.5, worst_in[1]);
    $display("fit lags %0d range edge to %0d max_error %0.4f", lags, half, worst_in[2]);
    $display("fit lags %0d range beyond edge_misses %0d", lags, edge_misses);
  endtask

  // map against static tissue

  // The drifted map is in the frame of repeat 1, where tissue depth t shows at t + drift; depths
  // within the layer check's margin of either end are left out.
  task automatic compare_map(int map_lags, int drift);
    link_block moving;
    link_block still;
    map_t moving_bytes;
    map_t still_bytes;
    pair_values_t sigmas;
    pair_values_t offsets;
    pair_values_t still_sigmas;
    pair_values_t still_offsets;
    int margin;
    int moved;
    int differ;
    int compared;
    int difference;
    longint difference_sum;
    int spread;
    int still_spread;
    int widest;
    int narrowest;
    int layer_low;
    int sigma_low;
    int sigma_high;
    int still_low;
    int still_high;
    int offset_low;
    int offset_high;
    string line;
    margin = 3 * (drift < 0 ? -drift : drift) + 2;
    differ = 0;
    compared = 0;
    difference_sum = 0;
    widest = 0;
    narrowest = DEPTHS;
    layer_low = 255;
    sigma_low = 1 << 20;
    sigma_high = -(1 << 20);
    still_low = 1 << 20;
    still_high = -(1 << 20);
    offset_low = 1 << 20;
    offset_high = -(1 << 20);
    for (int seed = 1; seed <= seeds; seed++) begin
      moving = drifted_block(seed, real'(drift), 1);
      still = drifted_block(seed, 0.0, 1);
      block_map(map_lags, moving.pixels, moving.lengths, 0, moving_bytes, sigmas, offsets);
      block_map(map_lags, still.pixels, still.lengths, 0, still_bytes, still_sigmas, still_offsets);
      for (int aline = 0; aline < ALINES; aline++) begin
        spread = 0;
        still_spread = 0;
        for (int tissue = margin; tissue < DEPTHS - margin; tissue++) begin
          moved = moving_bytes[aline * DEPTHS + tissue + drift];
          difference = moved - int'(still_bytes[aline * DEPTHS + tissue]);
          compared++;
          if (difference != 0)
            differ++;
          difference_sum += difference < 0 ? -difference : difference;
          if (moved > layer_threshold)
            spread++;
          if (still_bytes[aline * DEPTHS + tissue] > layer_threshold)
            still_spread++;
        end
        if (still_spread != 1) begin
          $display("FAIL map lags %0d seed %0d A-line %0d: %0d static layer pixels", map_lags, seed, aline,
                   still_spread);
          failures++;
        end
        widest = spread > widest ? spread : widest;
        narrowest = spread < narrowest ? spread : narrowest;
        moved = moving_bytes[aline * DEPTHS + LAYER_DEPTH + 7 * aline + drift];
        layer_low = moved < layer_low ? moved : layer_low;
        for (int pair = 0; pair < PAIRS; pair++) begin
          sigma_low = sigmas[pair][aline] < sigma_low ? sigmas[pair][aline] : sigma_low;
          sigma_high = sigmas[pair][aline] > sigma_high ? sigmas[pair][aline] : sigma_high;
          still_low = still_sigmas[pair][aline] < still_low ? still_sigmas[pair][aline] : still_low;
          still_high = still_sigmas[pair][aline] > still_high ? still_sigmas[pair][aline] : still_high;
        end
        offset_low = offsets[2][aline] < offset_low ? offsets[2][aline] : offset_low;
        offset_high = offsets[2][aline] > offset_high ? offsets[2][aline] : offset_high;
      end
    end
    line = $sformatf("map lags %0d drift %0d lines %0d sigma %0d to %0d still_sigma %0d to %0d %s %0d to %0d",
                     map_lags, drift, seeds * ALINES, sigma_low, sigma_high, still_low, still_high,
                     "pair2_offset", offset_low, offset_high);
    $display("%s compared %0d differ %0d mean_difference %0.3f layer_pixels %0d to %0d layer_byte_min %0d", line,
             compared, differ, real'(difference_sum) / compared, narrowest, widest, layer_low);
  endtask

  initial begin
    real worst_in [3];
    int edge_misses;
    if (!$value$plusargs("lags=%d", lags))
      lags = 17;
    half = half_range(lags);
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 16;
    if (!$value$plusargs("edge_pixels=%d", edge_pixels))
      edge_pixels = half;
    if (!$value$plusargs("steps_per_pixel=%d", steps_per_pixel))
      steps_per_pixel = 4;
    if (!$value$plusargs("drift_low=%f", drift_low))
      drift_low = -real'(half) - 0.5;
    if (!$value$plusargs("drift_high=%f", drift_high))
      drift_high = real'(half) + 0.5;
    if (!$value$plusargs("layer_threshold=%d", layer_threshold))
      layer_threshold = 20;
    if (!$value$plusargs("inner_limit=%f", inner_limit))
      inner_limit = 0.125;
    if (!$value$plusargs("edge_limit=%f", edge_limit))
      edge_limit = 0.5;
    if (!$value$plusargs("transition=%f", transition))
      transition = 0.02;
    maps = !$test$plusargs("no_maps");

    measure_fit(worst_in, edge_misses);
    expect_at_most($sformatf("fit lags %0d to %0.3f pixels", lags, real'(half) - 0.5 - transition), worst_in[0],
                   inner_limit);
    expect_at_most($sformatf("fit lags %0d to %0.3f pixels", lags, real'(half) - 0.5), worst_in[1],
                   edge_limit + transition);
    expect_at_most($sformatf("fit lags %0d from %0.1f to %0d pixels", lags, real'(half) - 0.5, half), worst_in[2],
                   edge_limit);
    if (edge_misses > 0) begin
      $display("FAIL fit lags %0d: %0d shifts past %0d pixels off the edge lag", lags, edge_misses, half);
      failures++;
    end

    if (maps) begin
      compare_map(13, 8);
      compare_map(17, 8);
      compare_map(17, -8);
      compare_map(17, 9);
    end

    if (failures > 0)
      $fatal(1, "drift_error: %0d failures", failures);
    $display("drift_error: all checks passed");
    $finish;
  end

endmodule
