package octa_model_pkg;

  localparam int DEPTHS = 256;
  localparam int ALINES = 4;
  localparam int REPEATS = 4;
  localparam int PAIRS = 3;
  localparam int MAP_PIXELS = ALINES * DEPTHS;
  localparam int MAX_HALF = 12;
  localparam int LAG_SLOTS = 2 * MAX_HALF + 1;
  localparam int SRAMS = 8;
  localparam int SRAM_WORDS = 512;

  typedef bit [47:0] pixel_t;
  typedef pixel_t aline_t [DEPTHS];
  typedef pixel_t block_t [REPEATS][ALINES][DEPTHS];
  typedef int lengths_t [REPEATS][ALINES];
  typedef longint correlation_t [LAG_SLOTS];
  typedef int pair_values_t [PAIRS][ALINES];
  typedef bit [7:0] map_t [MAP_PIXELS];

  typedef struct packed {
    bit fail;
    bit [SRAMS-1:0][63:0] signature;
  } bist_result_t;

  // pixels and means

  function automatic pixel_t make_pixel(int band0, int band1, int band2, int band3);
    return {12'(band3), 12'(band2), 12'(band1), 12'(band0)};
  endfunction

  function automatic int sub_band(pixel_t pixel, int band);
    return int'(pixel[12*band +: 12]);
  endfunction

  function automatic int full_band_sum(pixel_t pixel);
    return sub_band(pixel, 0) + sub_band(pixel, 1) + sub_band(pixel, 2) + sub_band(pixel, 3);
  endfunction

  function automatic pixel_t read_pixel(input aline_t line, input int length, input int depth);
    if (depth < 0 || depth >= DEPTHS || depth >= length)
      return '0;
    return line[depth];
  endfunction

  function automatic int aline_mean(input aline_t line, input int length);
    int sum;
    sum = 0;
    for (int depth = 0; depth < DEPTHS; depth++)
      sum += full_band_sum(read_pixel(line, length, depth));
    return (sum + 128) >> 8;
  endfunction

  // axial registration

  function automatic int half_range(int lags);
    if (lags < 13 || lags > 25 || lags % 2 == 0)
      $fatal(1, "octa_model_pkg: LAGS %0d is not an odd value from 13 to 25", lags);
    return (lags - 1) / 2;
  endfunction

  function automatic void correlate(input aline_t current, input int current_length,
                                    input aline_t previous, input int previous_length,
                                    input int lags, output correlation_t correlation);
    int half;
    int current_mean;
    int previous_mean;
    int centred_current [DEPTHS];
    int centred_previous [DEPTHS];
    longint sum;

    half = half_range(lags);
    current_mean = aline_mean(current, current_length);
    previous_mean = aline_mean(previous, previous_length);
    for (int depth = 0; depth < DEPTHS; depth++) begin
      centred_current[depth] = full_band_sum(read_pixel(current, current_length, depth)) - current_mean;
      centred_previous[depth] = full_band_sum(read_pixel(previous, previous_length, depth)) - previous_mean;
    end

    foreach (correlation[slot])
      correlation[slot] = 0;
    for (int lag = -half; lag <= half; lag++) begin
      sum = 0;
      for (int depth = 0; depth < DEPTHS; depth++)
        if (depth + lag >= 0 && depth + lag < DEPTHS)
          sum += longint'(centred_current[depth]) * longint'(centred_previous[depth + lag]);
      correlation[lag + MAX_HALF] = sum;
    end
  endfunction

  function automatic int peak_lag(input correlation_t correlation, input int lags);
    int half;
    int peak;
    half = half_range(lags);
    peak = 0;
    for (int step = 1; step <= half; step++) begin
      if (correlation[MAX_HALF - step] > correlation[MAX_HALF + peak])
        peak = -step;
      if (correlation[MAX_HALF + step] > correlation[MAX_HALF + peak])
        peak = step;
    end
    return peak;
  endfunction

  function automatic int fit_shift(input correlation_t correlation, input int lags);
    int half;
    int peak;
    longint below;
    longint centre;
    longint above;
    longint numerator;
    longint denominator;
    longint fraction;

    half = half_range(lags);
    peak = peak_lag(correlation, lags);
    if (peak == half || peak == -half)
      return 32 * peak;

    below = correlation[MAX_HALF + peak - 1];
    centre = correlation[MAX_HALF + peak];
    above = correlation[MAX_HALF + peak + 1];
    numerator = above - below;
    denominator = 2 * centre - below - above;
    if (denominator == 0)
      return 32 * peak;

    fraction = (32 * (numerator < 0 ? -numerator : numerator) + denominator) / (2 * denominator);
    if (numerator < 0)
      fraction = -fraction;
    return 32 * peak + int'(fraction);
  endfunction

  function automatic int cumulative_offset(int pair, int sigma_pair1, int sigma_pair2);
    case (pair)
      0: return 0;
      1: return (sigma_pair1 + 16) >>> 5;
      default: return (sigma_pair1 + sigma_pair2 + 16) >>> 5;
    endcase
  endfunction

  // lanes

  function automatic int clamp_depth(int depth);
    if (depth < 0)
      return 0;
    if (depth > DEPTHS - 1)
      return DEPTHS - 1;
    return depth;
  endfunction

  function automatic int interpolate(int first, int second, int fraction);
    return (first * (32 - fraction) + second * fraction + 16) >> 5;
  endfunction

  function automatic int correlation_term(int current, int previous);
    longint denominator;
    longint numerator;
    longint scaled_denominator;
    longint scaled_numerator;
    longint seed;
    longint product;
    longint error;
    longint reciprocal;
    longint term;
    int shift;

    denominator = longint'(current) * current + longint'(previous) * previous;
    numerator = 2 * longint'(current) * previous;
    if (denominator == 0)
      return 4096;

    shift = 0;
    while (((denominator << shift) & (longint'(1) << 24)) == 0)
      shift++;
    scaled_denominator = denominator << shift;
    scaled_numerator = numerator << shift;

    seed = (longint'(1) << 23) / (129 + 2 * ((scaled_denominator >> 18) & 63));
    product = ((scaled_denominator >> 8) * seed) >> 16;
    error = (longint'(1) << 17) - product;
    reciprocal = (seed * error) >> 16;

    term = ((scaled_numerator >> 8) * reciprocal + (longint'(1) << 19)) >> 20;
    return term > 4096 ? 4096 : int'(term);
  endfunction

  function automatic void lane_pixel(input aline_t current, input int current_length,
                                     input aline_t previous, input int previous_length,
                                     input int depth, input int offset, input int sigma,
                                     output int correlation, output int structure);
    int index;
    int position;
    int fraction;
    pixel_t sample;
    pixel_t first;
    pixel_t second;

    index = clamp_depth(depth - offset);
    position = 32 * index + sigma;
    fraction = position & 31;
    sample = read_pixel(current, current_length, index);
    first = read_pixel(previous, previous_length, clamp_depth(position >>> 5));
    second = read_pixel(previous, previous_length, clamp_depth((position >>> 5) + 1));

    correlation = 0;
    for (int band = 0; band < 4; band++)
      correlation += correlation_term(sub_band(sample, band),
                                      interpolate(sub_band(first, band), sub_band(second, band), fraction));
    structure = full_band_sum(sample);
  endfunction

  // map

  function automatic bit [7:0] map_byte(int correlation_sum, int structure_sum, int noise_floor);
    if (structure_sum < 3 * noise_floor)
      return 8'd0;
    return 8'((85 * (49152 - correlation_sum) + 8192) >> 14);
  endfunction

  class octa_block_model;
    int lags;
    pixel_t pixels [REPEATS][ALINES][DEPTHS];
    int lengths [REPEATS][ALINES];
    int means [REPEATS][ALINES];
    longint correlations [PAIRS][ALINES][LAG_SLOTS];
    int sigmas [PAIRS][ALINES];
    int offsets [PAIRS][ALINES];
    int lane_correlations [PAIRS][ALINES][DEPTHS];
    int lane_structures [PAIRS][ALINES][DEPTHS];
    bit [7:0] bytes [MAP_PIXELS];

    function new(int lag_count = 17);
      void'(half_range(lag_count));
      lags = lag_count;
      clear();
    endfunction

    function void clear();
      foreach (pixels[rep, aline, depth])
        pixels[rep][aline][depth] = '0;
      foreach (lengths[rep, aline])
        lengths[rep][aline] = DEPTHS;
    endfunction

    function void set_pixel(int rep, int aline, int depth, pixel_t pixel);
      pixels[rep][aline][depth] = pixel;
    endfunction

    function void set_length(int rep, int aline, int length);
      lengths[rep][aline] = length < 0 ? 0 : length > DEPTHS ? DEPTHS : length;
    endfunction

    function void compute(int noise_floor);
      correlation_t lag_sums;
      bit [31:0] word;

      foreach (means[rep, aline])
        means[rep][aline] = aline_mean(pixels[rep][aline], lengths[rep][aline]);

      for (int pair = 0; pair < PAIRS; pair++)
        for (int aline = 0; aline < ALINES; aline++) begin
          correlate(pixels[pair + 1][aline], lengths[pair + 1][aline],
                    pixels[pair][aline], lengths[pair][aline], lags, lag_sums);
          correlations[pair][aline] = lag_sums;
          sigmas[pair][aline] = fit_shift(lag_sums, lags);
        end

      for (int pair = 0; pair < PAIRS; pair++)
        for (int aline = 0; aline < ALINES; aline++) begin
          offsets[pair][aline] = cumulative_offset(pair, sigmas[1][aline], sigmas[2][aline]);
          for (int depth = 0; depth < DEPTHS; depth++)
            lane_pixel(pixels[pair + 1][aline], lengths[pair + 1][aline],
                       pixels[pair][aline], lengths[pair][aline],
                       depth, offsets[pair][aline], sigmas[pair][aline],
                       lane_correlations[pair][aline][depth], lane_structures[pair][aline][depth]);
        end

      for (int aline = 0; aline < ALINES; aline++)
        for (int depth = 0; depth < DEPTHS; depth++) begin
          word = map_word(PAIRS - 1, aline, depth);
          bytes[aline * DEPTHS + depth] = map_byte(int'(word[15:0]), int'(word[31:16]), noise_floor);
        end
    endfunction

    function int mean(int rep, int aline);
      return means[rep][aline];
    endfunction

    function longint correlation(int pair, int aline, int lag);
      return correlations[pair][aline][lag + MAX_HALF];
    endfunction

    function int sigma(int pair, int aline);
      return sigmas[pair][aline];
    endfunction

    function int offset(int pair, int aline);
      return offsets[pair][aline];
    endfunction

    function int lane_correlation(int pair, int aline, int depth);
      return lane_correlations[pair][aline][depth];
    endfunction

    function int lane_structure(int pair, int aline, int depth);
      return lane_structures[pair][aline][depth];
    endfunction

    function bit [31:0] map_word(int last_pair, int aline, int depth);
      int correlation_sum;
      int structure_sum;
      correlation_sum = 0;
      structure_sum = 0;
      for (int pair = 0; pair <= last_pair; pair++) begin
        correlation_sum += lane_correlations[pair][aline][depth];
        structure_sum += lane_structures[pair][aline][depth];
      end
      return {16'(structure_sum), 16'(correlation_sum)};
    endfunction

    function bit [7:0] map_byte_at(int index);
      return bytes[index];
    endfunction
  endclass

  function automatic void block_map(input int lags, input block_t pixels, input lengths_t lengths,
                                    input int noise_floor, output map_t bytes,
                                    output pair_values_t sigmas, output pair_values_t offsets);
    octa_block_model model;
    model = new(lags);
    foreach (pixels[rep, aline, depth])
      model.set_pixel(rep, aline, depth, pixels[rep][aline][depth]);
    foreach (lengths[rep, aline])
      model.set_length(rep, aline, lengths[rep][aline]);
    model.compute(noise_floor);
    bytes = model.bytes;
    sigmas = model.sigmas;
    offsets = model.offsets;
  endfunction

  // memory BIST

  function automatic string sram_name(int sram);
    case (sram)
      0: return "u_buf0_lo";
      1: return "u_buf0_hi";
      2: return "u_buf1_lo";
      3: return "u_buf1_hi";
      4: return "u_buf2_lo";
      5: return "u_buf2_hi";
      6: return "u_map_lo";
      default: return "u_map_hi";
    endcase
  endfunction

  function automatic int sram_width(int sram);
    return sram < 6 ? 64 : 32;
  endfunction

  function automatic bit [63:0] misr_step(bit [63:0] state, bit [63:0] data, int width);
    if (width == 64)
      return (state << 1) ^ (state[63] ? 64'h1b : 64'h0) ^ data;
    return {32'h0, (state[31:0] << 1) ^ (state[31] ? 32'h0040_0007 : 32'h0) ^ data[31:0]};
  endfunction

  function automatic void march_sram(input int width, input bit faulty, input int fault_address,
                                     input int fault_bit, input bit fault_value,
                                     output bit [63:0] signature, output bit fail);
    bit [63:0] memory [SRAM_WORDS];
    bit [63:0] mask;
    bit [63:0] zero;
    bit [63:0] expected;
    bit [63:0] data;
    bit down;
    int address;

    mask = width == 64 ? '1 : 64'h0000_0000_ffff_ffff;
    signature = '0;
    fail = 0;
    foreach (memory[word])
      memory[word] = '0;

    for (int background = 0; background < 2; background++)
      for (int element = 0; element < 6; element++)
        for (int step = 0; step < SRAM_WORDS; step++) begin
          down = element == 3 || element == 4;
          address = down ? SRAM_WORDS - 1 - step : step;
          zero = background == 0 ? 64'h0 : address % 2 == 0 ? {16{4'h5}} : {16{4'ha}};
          zero &= mask;

          if (element != 0) begin
            expected = element == 2 || element == 4 ? ~zero & mask : zero;
            data = memory[address];
            if (faulty && address == fault_address)
              data[fault_bit] = fault_value;
            if (data != expected)
              fail = 1;
            signature = misr_step(signature, data, width);
          end

          if (element != 5)
            memory[address] = element == 1 || element == 3 ? ~zero & mask : zero;
        end
  endfunction

  function automatic bist_result_t bist_run(int fault_sram = -1, int fault_address = 0,
                                            int fault_bit = 0, bit fault_value = 0);
    bist_result_t result;
    bit [63:0] signature;
    bit fail;
    result = '0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      march_sram(sram_width(sram), sram == fault_sram, fault_address, fault_bit, fault_value,
                 signature, fail);
      result.signature[sram] = signature;
      result.fail |= fail;
    end
    return result;
  endfunction

endpackage
