package octa_tb_pkg;

  import octa_model_pkg::*;

  // must equal the LAGS of the design under test
  localparam int LAGS = 13;
  localparam int HALF = (LAGS - 1) / 2;

  localparam real CORE_PERIOD = 8.503;
  localparam int ALLOWANCE = 4;
  localparam int RESTART_STALL = 32;
  localparam int REPEAT_CYCLE_LIMIT = 3300;
  localparam int FULL_SCALE = 4095;

  // xorshift generator, so that a seed gives the same stimulus in every simulator
  class random_source;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // speckle of one A-line of tissue, a sum of gaussian scatterers on a unit grid
  class speckle;
    localparam int REACH = 4;
    int first_point;
    int points;
    real width;
    real offset [];
    real weight [][4];

    function new(random_source rng, int first, int last, real scatterer_width, int low, int high);
      first_point = first;
      points = last - first + 1;
      width = scatterer_width;
      offset = new[points];
      weight = new[points];
      foreach (offset[point]) begin
        offset[point] = rng.uniform();
        for (int band = 0; band < 4; band++)
          weight[point][band] = real'(rng.range(low, high));
      end
    endfunction

    function int sample(real position, int band);
      int centre;
      real sum;
      real distance;
      centre = $rtoi($floor(position));
      sum = 0.0;
      for (int point = centre - REACH; point <= centre + REACH; point++)
        if (point >= first_point && point < first_point + points) begin
          distance = position - real'(point) - offset[point - first_point];
          sum += weight[point - first_point][band] * $exp(-distance * distance / (2.0 * width * width));
        end
      if (sum > real'(FULL_SCALE))
        return FULL_SCALE;
      return $rtoi(sum + 0.5);
    endfunction
  endclass

  // one block as the FPGA sends it, and the map the chip must return for it
  class link_block;
    string name;
    block_t pixels;
    int sent_pixels [REPEATS][ALINES];
    bit half_pixel [REPEATS][ALINES];
    bit [47:0] extra_pixels [REPEATS][ALINES][$];
    int prefix_words;
    lengths_t lengths;
    bit [24:0] words [$];
    // the word after which repeat 3 has arrived and the map is due
    int arrival_word;
    // the fpga holds this word back until hold_until
    int hold_word;
    realtime hold_until;
    realtime arrival_time;
    realtime first_byte_time;
    int abandoned_bytes;
    int noise_floor;
    bit checked;
    map_t expected;
    pair_values_t sigmas;
    pair_values_t offsets;
    map_t received;
    int received_count;
    int mismatches;

    function new(string block_name);
      name = block_name;
      foreach (pixels[rep, aline, depth])
        pixels[rep][aline][depth] = '0;
      foreach (sent_pixels[rep, aline]) begin
        sent_pixels[rep][aline] = DEPTHS;
        half_pixel[rep][aline] = 0;
      end
      prefix_words = 0;
      hold_word = -1;
      hold_until = 0.0;
      abandoned_bytes = 0;
      noise_floor = 0;
      checked = 1;
      received_count = 0;
      mismatches = 0;
    endfunction

    function void set_pixel(int rep, int aline, int depth, int band0, int band1, int band2, int band3);
      pixels[rep][aline][depth] = make_pixel(band0, band1, band2, band3);
    endfunction

    function void set_level(int rep, int aline, int depth, int level);
      pixels[rep][aline][depth] = make_pixel(level, level, level, level);
    endfunction

    // words in sending order, {link_start, link_data}
    function void build();
      bit [47:0] pixel;
      int count;
      words.delete();
      arrival_word = -1;
      for (int rep = 0; rep < REPEATS; rep++)
        for (int aline = 0; aline < ALINES; aline++) begin
          count = sent_pixels[rep][aline];
          for (int index = 0; index < count; index++) begin
            pixel = index < DEPTHS ? pixels[rep][aline][index]
                                   : extra_pixels[rep][aline][(index - DEPTHS) % extra_pixels[rep][aline].size()];
            words.push_back({index == 0 ? 1'b1 : 1'b0, pixel[23:0]});
            words.push_back({1'b0, pixel[47:24]});
            if (rep == REPEATS - 1 && aline == ALINES - 1 && index == DEPTHS - 1)
              arrival_word = words.size() - 1;
          end
          if (half_pixel[rep][aline])
            words.push_back({count == 0 ? 1'b1 : 1'b0, pixels[rep][aline][count < DEPTHS ? count : 0][23:0]});
          lengths[rep][aline] = count < DEPTHS ? count : DEPTHS;
        end
      if (arrival_word < 0)
        arrival_word = words.size() - 1;
    endfunction

    // index of the link_start word of an A-line, -1 where it has none
    function int start_word(int rep, int aline);
      int starts;
      starts = 0;
      foreach (words[index])
        if (words[index][24]) begin
          if (starts == rep * ALINES + aline)
            return index;
          starts++;
        end
      return -1;
    endfunction

    function void compute(int floor);
      noise_floor = floor;
      block_map(LAGS, pixels, lengths, floor, expected, sigmas, offsets);
    endfunction

    function void prepare(int floor);
      build();
      compute(floor);
    endfunction
  endclass

  // tissue of one A-line seen through four repeats
  class line_scene;
    speckle tissue;
    real displacement [REPEATS];
    int layer [$];
    int layer_mix;

    function new(random_source rng, int low = 200, int high = 2600, real scatterer_width = 0.9);
      tissue = new(rng, -80, DEPTHS + 80, scatterer_width, low, high);
      foreach (displacement[rep])
        displacement[rep] = 0.0;
      layer_mix = 100;
    endfunction

    function void steady_drift(real per_repeat);
      foreach (displacement[rep])
        displacement[rep] = per_repeat * rep;
    endfunction

    // repeat rep shows at depth z the tissue at z - displacement[rep]
    function void render(link_block block, int aline, random_source rng);
      real position;
      int amplitude [4];
      int fresh;
      for (int rep = 0; rep < REPEATS; rep++)
        for (int depth = 0; depth < DEPTHS; depth++) begin
          position = real'(depth) - displacement[rep];
          for (int band = 0; band < 4; band++)
            amplitude[band] = tissue.sample(position, band);
          foreach (layer[index])
            if (position > real'(layer[index]) - 0.5 && position <= real'(layer[index]) + 0.5)
              for (int band = 0; band < 4; band++) begin
                fresh = rep % 2 == 0 ? rng.range(2600, FULL_SCALE) : rng.range(0, 400);
                amplitude[band] = (amplitude[band] * (100 - layer_mix) + fresh * layer_mix) / 100;
              end
          block.set_pixel(rep, aline, depth, amplitude[0], amplitude[1], amplitude[2], amplitude[3]);
        end
    endfunction
  endclass

  // pedestal 1000 with one scatterer of 2000, which rises by step pixels in each repeat
  function automatic void pedestal_line(link_block block, int aline, int depth, int step);
    for (int rep = 0; rep < REPEATS; rep++)
      for (int index = 0; index < DEPTHS; index++)
        block.set_level(rep, aline, index, index == depth - step * rep ? 500 : 250);
  endfunction

  // both repeats mirror-symmetric about the A-line centre, so C(-lag) equals C(+lag)
  function automatic void tie_line(link_block block, int aline, int lag, random_source rng);
    int base [DEPTHS / 2];
    int peak;
    int mirror;
    foreach (base[index])
      base[index] = rng.range(0, 60);
    for (int rep = 0; rep < REPEATS; rep++)
      for (int index = 0; index < DEPTHS / 2; index++) begin
        peak = rep % 2 == 0 ? 60 : 60 + lag;
        mirror = DEPTHS - 1 - index;
        block.set_level(rep, aline, index, index == peak ? 3000 : base[index]);
        block.set_level(rep, aline, mirror, index == peak ? 3000 : base[index]);
      end
  endfunction

  // random pattern of zero and full-scale amplitudes, static but for a few pixels
  function automatic void extreme_line(link_block block, int aline, random_source rng);
    bit [3:0] pattern [DEPTHS];
    bit [3:0] bits;
    foreach (pattern[index])
      pattern[index] = 4'(rng.next());
    for (int rep = 0; rep < REPEATS; rep++)
      for (int index = 0; index < DEPTHS; index++) begin
        bits = index % 37 == 5 ? 4'(rng.next()) : pattern[index];
        block.set_pixel(rep, aline, index, bits[0] ? FULL_SCALE : 0, bits[1] ? FULL_SCALE : 0,
                        bits[2] ? FULL_SCALE : 0, bits[3] ? FULL_SCALE : 0);
      end
  endfunction

  // full-band sum 4000 at every depth, so every C(l) is 0, with static texture in the sub-bands
  // and one pixel whose sub-bands swap in each repeat
  function automatic void flat_sum_line(link_block block, int aline, int layer, random_source rng);
    int swing [DEPTHS][2];
    foreach (swing[index]) begin
      swing[index][0] = rng.range(-900, 900);
      swing[index][1] = rng.range(-900, 900);
    end
    for (int rep = 0; rep < REPEATS; rep++) begin
      swing[layer][0] = rep % 2 == 0 ? 990 : -990;
      swing[layer][1] = rep % 2 == 0 ? -990 : 990;
      for (int index = 0; index < DEPTHS; index++)
        block.set_pixel(rep, aline, index, 1000 + swing[index][0], 1000 - swing[index][0],
                        1000 + swing[index][1], 1000 - swing[index][1]);
    end
  endfunction

  // 1621 and 2581 are the only pair of 12-bit amplitudes for which nh x r1 in the last step of the
  // correlation term ends in 0x7ffff, one count below the rounding constant
  localparam int EDGE_LOW = 1621;
  localparam int EDGE_HIGH = 2581;
  localparam int EDGE_TERMS = 6;

  // Static tissue with probe pixels whose edge pair swaps sub-bands in each repeat, so the full-band
  // sum and the shift stay those of static tissue. The partner pair in the other lane's sub-bands
  // puts the map byte where six more counts of correlation sum lower it by one.
  function automatic void rounding_line(link_block block, int aline, int depths [], random_source rng);
    line_scene scene;
    int edge_band;
    int partner_band;
    int partner_low;
    int partner_high;
    int sum;
    int band [4];
    scene = new(rng);
    scene.render(block, aline, rng);
    foreach (depths[probe]) begin
      edge_band = probe % 2 == 0 ? 0 : 2;
      partner_band = 2 - edge_band;
      partner_low = rng.range(200, 1400);
      partner_high = partner_low;
      do begin
        partner_high++;
        sum = 3 * 2 * (correlation_term(EDGE_LOW, EDGE_HIGH) + correlation_term(partner_low, partner_high));
      end while (map_byte(sum, 0, 0) == map_byte(sum + EDGE_TERMS, 0, 0) && partner_high < FULL_SCALE);
      for (int rep = 0; rep < REPEATS; rep++) begin
        band[edge_band] = rep % 2 == 0 ? EDGE_LOW : EDGE_HIGH;
        band[edge_band + 1] = rep % 2 == 0 ? EDGE_HIGH : EDGE_LOW;
        band[partner_band] = rep % 2 == 0 ? partner_low : partner_high;
        band[partner_band + 1] = rep % 2 == 0 ? partner_high : partner_low;
        block.set_pixel(rep, aline, depths[probe], band[0], band[1], band[2], band[3]);
      end
    end
  endfunction

endpackage
