module pass_ctrl #(
  parameter int LAGS = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flag_rst_n,

  input  logic        pixel_valid,
  output logic        pixel_ready,
  input  logic [47:0] pixel_data,
  input  logic        pixel_line_start,
  input  logic        pixel_line_empty,

  output logic        write_valid,
  output logic [1:0]  write_buffer,
  output logic [1:0]  write_line,
  output logic [7:0]  write_depth,
  output logic [63:0] write_word,

  output logic [1:0]  current_buffer,
  output logic [1:0]  previous_buffer,
  output logic [1:0]  read_line,
  output logic        current_read,
  output logic [7:0]  current_depth,
  output logic        previous_read,
  output logic [7:0]  previous_depth,
  input  logic [61:0] current_data,
  input  logic [61:0] previous_data,

  output logic        corr_valid,
  output logic        corr_line_start,
  output logic        corr_line_end,
  output logic [14:0] corr_current,
  output logic [14:0] corr_previous,
  input  logic        corr_hold_valid,

  input  logic        shift_valid,
  input  logic [10:0] shift,

  output logic        lane_valid,
  output logic [26:0] lane_tag,
  output logic [4:0]  lane_fraction,
  output logic [11:0] lane0_current,
  output logic [11:0] lane0_previous_lo,
  output logic [11:0] lane0_previous_hi,
  output logic [11:0] lane1_current,
  output logic [11:0] lane1_previous_lo,
  output logic [11:0] lane1_previous_hi,

  input  logic        pixel_written,
  output logic        readout_start,
  input  logic        readout_done,

  output logic        corr_clock_enable,
  output logic        lane_clock_enable,
  output logic        map_clock_enable,

  input  logic        clear_flags,
  output logic        overrun,
  output logic        line_length_error
);

  localparam int HALF = (LAGS - 1) / 2;
  localparam int STEPS = 256 + 2 * HALF;

  // a read request reaches current_data and previous_data this many cycles after its request register
  localparam int READ_LATENCY = 4;

  function automatic logic [7:0] clamp_depth(logic signed [10:0] depth);
    if (depth < 0)
      return 8'd0;
    if (depth > 255)
      return 8'd255;
    return depth[7:0];
  endfunction

  // pixel capture
  logic        pixel_take;
  logic        pixel_valid_q;
  logic        pixel_start_q;
  logic        pixel_empty_q;
  logic [47:0] pixel_data_q;

  assign pixel_take = pixel_valid && pixel_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_ready <= 1'b0;
      pixel_valid_q <= 1'b0;
      pixel_start_q <= 1'b0;
      pixel_empty_q <= 1'b0;
      pixel_data_q <= '0;
    end else begin
      pixel_ready <= 1'b1;
      pixel_valid_q <= pixel_take;
      pixel_start_q <= pixel_line_start;
      pixel_empty_q <= pixel_line_empty;
      pixel_data_q <= pixel_data;
    end
  end

  // depth, A-line and repeat counting
  logic        started;
  logic [1:0]  line_count;
  logic [1:0]  repeat_count;
  logic [1:0]  buffer_count;
  logic [8:0]  pixel_count;
  logic        repeat_complete;

  logic [13:0] band_sum;
  logic        new_line;
  logic        empty_line;
  logic        pixel_store;
  logic        short_line;
  logic        long_line;
  logic        arrival;
  logic [1:0]  next_buffer;
  logic [1:0]  store_buffer;
  logic [1:0]  store_line;
  logic [7:0]  store_depth;

  assign band_sum = 14'(pixel_data_q[11:0]) + 14'(pixel_data_q[23:12]) + 14'(pixel_data_q[35:24]) + 14'(pixel_data_q[47:36]);

  // an empty line start counts as an A-line without pixels
  assign new_line = pixel_valid_q && pixel_start_q;
  assign empty_line = new_line && pixel_empty_q;
  assign pixel_store = pixel_valid_q && !pixel_empty_q && (pixel_start_q || (started && pixel_count != 9'd256));
  assign short_line = new_line && started && pixel_count != 9'd256;
  assign long_line = pixel_valid_q && !pixel_start_q && started && pixel_count == 9'd256;

  // a repeat has arrived with pixel 255 of its A-line 3, or else with the next line start
  assign arrival = started && line_count == 2'd3 && (new_line ? !repeat_complete : pixel_valid_q && pixel_count == 9'd255);

  assign next_buffer = buffer_count == 2'd2 ? 2'd0 : buffer_count + 2'd1;
  assign store_buffer = new_line && started && line_count == 2'd3 ? next_buffer : buffer_count;
  assign store_line = new_line ? (started ? line_count + 2'd1 : 2'd0) : line_count;
  assign store_depth = new_line ? 8'd0 : pixel_count[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      line_count <= '0;
      repeat_count <= '0;
      buffer_count <= '0;
      pixel_count <= '0;
      repeat_complete <= 1'b0;
    end else if (new_line) begin
      started <= 1'b1;
      pixel_count <= empty_line ? 9'd0 : 9'd1;
      repeat_complete <= 1'b0;
      if (started) begin
        line_count <= line_count + 2'd1;
        if (line_count == 2'd3) begin
          repeat_count <= repeat_count + 2'd1;
          buffer_count <= next_buffer;
        end
      end
    end else if (pixel_store) begin
      pixel_count <= pixel_count + 9'd1;
      if (arrival)
        repeat_complete <= 1'b1;
    end
  end

  // buffer write request
  logic        line_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_clear <= 1'b0;
      write_valid <= 1'b0;
      write_buffer <= '0;
      write_line <= '0;
      write_depth <= '0;
      write_word <= '0;
    end else begin
      line_clear <= empty_line;
      write_valid <= pixel_store;
      write_buffer <= store_buffer;
      write_line <= store_line;
      write_depth <= store_depth;
      write_word <= {2'b00, band_sum, pixel_data_q};
    end
  end

  // A-line lengths and sums
  logic [8:0]  line_length [3][4];
  logic [13:0] line_mean [3][4];
  logic [21:0] line_sum;
  logic        mean_update;
  logic [1:0]  mean_buffer;
  logic [1:0]  mean_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < 3; buffer++)
        for (int line = 0; line < 4; line++)
          line_length[buffer][line] <= '0;
      line_sum <= '0;
      mean_update <= 1'b0;
      mean_buffer <= '0;
      mean_line <= '0;
    end else begin
      mean_update <= write_valid || line_clear;
      if (write_valid || line_clear) begin
        line_length[write_buffer][write_line] <= line_clear ? 9'd0 : 9'(write_depth) + 9'd1;
        line_sum <= line_clear ? 22'd0 : (write_depth == 8'd0 ? 22'd0 : line_sum) + 22'(write_word[61:48]);
        mean_buffer <= write_buffer;
        mean_line <= write_line;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < 3; buffer++)
        for (int line = 0; line < 4; line++)
          line_mean[buffer][line] <= '0;
    end else if (mean_update) begin
      line_mean[mean_buffer][mean_line] <= 14'((23'(line_sum) + 23'd128) >> 8);
    end
  end

  // arrival waits until the last pixel's length and mean are stored
  logic [2:0]      arrival_q;
  logic [2:0][1:0] arrival_repeat_q;
  logic [2:0][1:0] arrival_buffer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_q <= '0;
      arrival_repeat_q <= '0;
      arrival_buffer_q <= '0;
    end else begin
      arrival_q <= {arrival_q[1:0], arrival};
      arrival_repeat_q <= {arrival_repeat_q[1:0], repeat_count};
      arrival_buffer_q <= {arrival_buffer_q[1:0], buffer_count};
    end
  end

  // pair scheduling
  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_CORR,
    PASS_LANE
  } pass_state_t;

  pass_state_t pass_state;
  logic [1:0]  pair;
  logic        pair_due;
  logic        waiting;
  logic [1:0]  waiting_pair;
  logic [1:0]  waiting_buffer;
  logic        pass_start;
  logic        pass_done;
  logic        readout_busy;
  logic        corr_busy;
  logic        lane_busy;
  logic        overrun_event;

  logic [8:0]  corr_step;
  logic [1:0]  corr_line;
  logic        corr_last;

  logic        lane_gen_active;
  logic        lane_phase;
  logic        lane_issue;
  logic        lane_issued;
  logic [1:0]  lane_gen_line;
  logic [7:0]  lane_gen_depth;
  logic [5:0]  pixels_pending;

  logic [2:0]  shift_count;
  logic [2:0]  hold_count;
  logic [3:0]  shift_known;

  assign pair_due = arrival_q[2] && arrival_repeat_q[2] != 2'd0;
  assign overrun_event = pair_due && (pass_state != PASS_IDLE || waiting);

  // pair 0 of a block writes the map only after the readout of the last block has read it
  assign pass_start = waiting && pass_state == PASS_IDLE && !(waiting_pair == 2'd0 && readout_busy);

  assign corr_last = pass_state == PASS_CORR && corr_step == 9'(STEPS - 1) && corr_line == 2'd3;
  assign pass_done = pass_state == PASS_LANE && !lane_gen_active && pixels_pending == '0 && !corr_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      waiting_pair <= '0;
      waiting_buffer <= '0;
    end else if (pair_due) begin
      waiting <= 1'b1;
      waiting_pair <= arrival_repeat_q[2] - 2'd1;
      waiting_buffer <= arrival_buffer_q[2];
    end else if (pass_start) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pair <= '0;
      current_buffer <= '0;
      previous_buffer <= '0;
      corr_busy <= 1'b0;
      lane_busy <= 1'b0;
      readout_busy <= 1'b0;
      readout_start <= 1'b0;
    end else begin
      readout_start <= 1'b0;

      if (pass_start) begin
        pass_state <= PASS_CORR;
        pair <= waiting_pair;
        current_buffer <= waiting_buffer;
        previous_buffer <= waiting_buffer == 2'd0 ? 2'd2 : waiting_buffer - 2'd1;
        corr_busy <= 1'b1;
      end else if (corr_last) begin
        pass_state <= PASS_LANE;
        lane_busy <= 1'b1;
      end else if (pass_done) begin
        pass_state <= PASS_IDLE;
        lane_busy <= 1'b0;
        if (pair == 2'd2) begin
          readout_busy <= 1'b1;
          readout_start <= 1'b1;
        end
      end

      if (corr_hold_valid && hold_count == 3'd3)
        corr_busy <= 1'b0;

      if (readout_done)
        readout_busy <= 1'b0;
    end
  end

  assign corr_clock_enable = corr_busy;
  assign lane_clock_enable = lane_busy;
  assign map_clock_enable = lane_busy || readout_busy;

  // correlation pass steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_step <= '0;
      corr_line <= '0;
    end else if (pass_start) begin
      corr_step <= '0;
      corr_line <= '0;
    end else if (pass_state == PASS_CORR) begin
      if (corr_step == 9'(STEPS - 1)) begin
        corr_step <= '0;
        corr_line <= corr_line + 2'd1;
      end else begin
        corr_step <= corr_step + 9'd1;
      end
    end
  end

  // shifts, cumulative sums and offsets
  logic signed [10:0] sigma [4];
  logic signed [11:0] shift_sum [4];
  logic signed [6:0]  offset [4];
  logic               offset_update;
  logic [1:0]         offset_line;
  logic [2:0]         offset_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_count <= '0;
      hold_count <= '0;
      for (int line = 0; line < 4; line++) begin
        sigma[line] <= '0;
        shift_sum[line] <= '0;
      end
    end else begin
      if (pass_start)
        hold_count <= '0;
      else if (corr_hold_valid && hold_count != 3'd4)
        hold_count <= hold_count + 3'd1;

      if (pass_start) begin
        shift_count <= '0;
      end else if (shift_valid && shift_count != 3'd4) begin
        shift_count <= shift_count + 3'd1;
        sigma[shift_count[1:0]] <= signed'(shift);
        if (pair == 2'd1)
          shift_sum[shift_count[1:0]] <= 12'(signed'(shift));
        else if (pair == 2'd2)
          shift_sum[shift_count[1:0]] <= shift_sum[shift_count[1:0]] + 12'(signed'(shift));
      end
    end
  end

  // offset of each A-line a cycle after its shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_update <= 1'b0;
      offset_line <= '0;
      offset_count <= '0;
      for (int line = 0; line < 4; line++)
        offset[line] <= '0;
    end else begin
      offset_update <= shift_valid && shift_count != 3'd4 && !pass_start;
      offset_line <= shift_count[1:0];
      if (pass_start)
        offset_count <= '0;
      else if (offset_update)
        offset_count <= offset_count + 3'd1;
      if (offset_update)
        offset[offset_line] <= pair == 2'd0 ? 7'sd0 : 7'((shift_sum[offset_line] + 12'sd16) >>> 5);
    end
  end

  always_comb begin
    for (int line = 0; line < 4; line++)
      shift_known[line] = offset_count > 3'(line);
  end

  // lane pass pixel steps, two cycles per pixel
  assign lane_issue = lane_gen_active && !lane_phase && shift_known[lane_gen_line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_gen_active <= 1'b0;
      lane_phase <= 1'b0;
      lane_issued <= 1'b0;
      lane_gen_line <= '0;
      lane_gen_depth <= '0;
    end else if (corr_last) begin
      lane_gen_active <= 1'b1;
      lane_phase <= 1'b0;
      lane_issued <= 1'b0;
      lane_gen_line <= '0;
      lane_gen_depth <= '0;
    end else if (lane_gen_active) begin
      lane_phase <= !lane_phase;
      lane_issued <= lane_issue;
      if (lane_issued) begin
        lane_gen_depth <= lane_gen_depth + 8'd1;
        if (lane_gen_depth == 8'd255) begin
          lane_gen_line <= lane_gen_line + 2'd1;
          if (lane_gen_line == 2'd3)
            lane_gen_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pixels_pending <= '0;
    else if (lane_issue && !pixel_written)
      pixels_pending <= pixels_pending + 6'd1;
    else if (pixel_written && !lane_issue)
      pixels_pending <= pixels_pending - 6'd1;
  end

  // lane read index i, then the previous repeat's positions k and k + 1
  logic               index_valid;
  logic               index_second;
  logic [1:0]         index_line;
  logic [7:0]         index_depth;
  logic               position_valid;
  logic               position_second;
  logic [1:0]         position_line;
  logic [7:0]         position_index;
  logic [7:0]         position_first;
  logic [7:0]         position_next;
  logic signed [14:0] position;
  logic signed [9:0]  position_whole;

  assign position = signed'(15'({index_depth, 5'b00000})) + 15'(sigma[index_line]);
  assign position_whole = 10'(position >>> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      index_second <= 1'b0;
      index_line <= '0;
      index_depth <= '0;
      position_valid <= 1'b0;
      position_second <= 1'b0;
      position_line <= '0;
      position_index <= '0;
      position_first <= '0;
      position_next <= '0;
    end else begin
      index_valid <= lane_issue || lane_issued;
      index_second <= lane_issued;
      index_line <= lane_gen_line;
      index_depth <= clamp_depth(signed'(11'(lane_gen_depth)) - 11'(offset[lane_gen_line]));

      position_valid <= index_valid;
      position_second <= index_second;
      position_line <= index_line;
      position_index <= index_depth;
      position_first <= clamp_depth(11'(position_whole));
      position_next <= clamp_depth(11'(position_whole) + 11'sd1);
    end
  end

  // read requests of both passes
  typedef struct packed {
    logic       corr;
    logic       lane;
    logic       second;
    logic       line_start;
    logic       line_end;
    logic       current_range;
    logic       current_inside;
    logic       previous_range;
    logic       previous_inside;
    logic [1:0] line;
  } read_flags_t;

  read_flags_t       request_flags;
  read_flags_t       flags_q [READ_LATENCY + 1];
  logic              request_current;
  logic              request_previous;
  logic [1:0]        request_line;
  logic [7:0]        request_current_depth;
  logic [7:0]        request_previous_depth;
  logic signed [9:0] corr_current_index;
  logic signed [9:0] corr_previous_index;
  logic [8:0]        current_length;
  logic [8:0]        previous_length;

  assign corr_current_index = signed'(10'(corr_step)) - 10'(2 * HALF);
  assign corr_previous_index = signed'(10'(corr_step)) - 10'(HALF);

  always_comb begin
    request_flags = '0;
    request_current = 1'b0;
    request_previous = 1'b0;
    request_line = pass_state == PASS_CORR ? corr_line : position_line;

    // buffer number 3 does not occur and reads buffer 2, so that no read leaves the arrays
    case (current_buffer)
      2'd0: current_length = line_length[0][request_line];
      2'd1: current_length = line_length[1][request_line];
      default: current_length = line_length[2][request_line];
    endcase
    case (previous_buffer)
      2'd0: previous_length = line_length[0][request_line];
      2'd1: previous_length = line_length[1][request_line];
      default: previous_length = line_length[2][request_line];
    endcase

    request_flags.line = request_line;
    request_current_depth = corr_current_index[7:0];
    request_previous_depth = corr_previous_index[7:0];

    if (pass_state == PASS_CORR) begin
      request_flags.corr = 1'b1;
      request_flags.line_start = corr_step == 9'd0;
      request_flags.line_end = corr_step == 9'(STEPS - 1);
      request_flags.current_range = corr_current_index >= 0 && corr_current_index <= 255;
      request_flags.previous_range = corr_previous_index >= 0 && corr_previous_index <= 255;
      request_flags.current_inside = request_flags.current_range && 9'(corr_current_index[7:0]) < current_length;
      request_flags.previous_inside = request_flags.previous_range && 9'(corr_previous_index[7:0]) < previous_length;
    end else begin
      request_current_depth = position_index;
      request_previous_depth = position_second ? position_next : position_first;
      request_flags.lane = position_valid;
      request_flags.second = position_second;
      request_flags.current_inside = 9'(position_index) < current_length;
      request_flags.previous_inside = 9'(request_previous_depth) < previous_length;
    end

    request_current = request_flags.current_inside && (request_flags.corr || (request_flags.lane && !request_flags.second));
    request_previous = request_flags.previous_inside && (request_flags.corr || request_flags.lane);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_read <= 1'b0;
      previous_read <= 1'b0;
      read_line <= '0;
      current_depth <= '0;
      previous_depth <= '0;
      for (int stage = 0; stage <= READ_LATENCY; stage++)
        flags_q[stage] <= '0;
    end else begin
      current_read <= request_current;
      previous_read <= request_previous;
      read_line <= request_line;
      current_depth <= request_current_depth;
      previous_depth <= request_previous_depth;
      flags_q[0] <= request_flags;
      for (int stage = 1; stage <= READ_LATENCY; stage++)
        flags_q[stage] <= flags_q[stage - 1];
    end
  end

  // centred samples for the correlator
  read_flags_t        data_flags;
  logic [13:0]        current_sum;
  logic [13:0]        previous_sum;
  logic signed [14:0] current_centred;
  logic signed [14:0] previous_centred;
  logic [13:0]        current_mean;
  logic [13:0]        previous_mean;

  assign data_flags = flags_q[READ_LATENCY];
  assign current_sum = data_flags.current_inside ? current_data[61:48] : 14'd0;
  assign previous_sum = data_flags.previous_inside ? previous_data[61:48] : 14'd0;
  assign current_centred = signed'({1'b0, current_sum}) - signed'({1'b0, current_mean});
  assign previous_centred = signed'({1'b0, previous_sum}) - signed'({1'b0, previous_mean});

  // means selected a cycle ahead of the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_mean <= '0;
      previous_mean <= '0;
    end else begin
      case (current_buffer)
        2'd0: current_mean <= line_mean[0][flags_q[READ_LATENCY - 1].line];
        2'd1: current_mean <= line_mean[1][flags_q[READ_LATENCY - 1].line];
        default: current_mean <= line_mean[2][flags_q[READ_LATENCY - 1].line];
      endcase
      case (previous_buffer)
        2'd0: previous_mean <= line_mean[0][flags_q[READ_LATENCY - 1].line];
        2'd1: previous_mean <= line_mean[1][flags_q[READ_LATENCY - 1].line];
        default: previous_mean <= line_mean[2][flags_q[READ_LATENCY - 1].line];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_line_start <= 1'b0;
      corr_line_end <= 1'b0;
      corr_current <= '0;
      corr_previous <= '0;
    end else begin
      corr_valid <= data_flags.corr;
      corr_line_start <= data_flags.corr && data_flags.line_start;
      corr_line_end <= data_flags.corr && data_flags.line_end;
      corr_current <= data_flags.current_range ? current_centred : 15'sd0;
      corr_previous <= data_flags.previous_range ? previous_centred : 15'sd0;
    end
  end

  // pixel words for the lanes, Q0 and the current word held for the pixel's second cycle
  logic [61:0] current_word;
  logic [47:0] previous_word;
  logic [61:0] current_hold;
  logic [47:0] first_hold;
  logic [23:0] next_hold;
  logic        second_half;
  logic [1:0]  lane_line;
  logic [7:0]  lane_depth;

  assign current_word = data_flags.current_inside ? current_data : '0;
  assign previous_word = data_flags.previous_inside ? previous_data[47:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_hold <= '0;
      first_hold <= '0;
      next_hold <= '0;
      second_half <= 1'b0;
      lane_line <= '0;
      lane_depth <= '0;
      lane_valid <= 1'b0;
      lane_tag <= '0;
      lane_fraction <= '0;
      lane0_current <= '0;
      lane0_previous_lo <= '0;
      lane0_previous_hi <= '0;
      lane1_current <= '0;
      lane1_previous_lo <= '0;
      lane1_previous_hi <= '0;
    end else begin
      second_half <= data_flags.lane && data_flags.second;
      lane_valid <= (data_flags.lane && data_flags.second) || second_half;

      if (data_flags.lane && !data_flags.second) begin
        current_hold <= current_word;
        first_hold <= previous_word;
      end

      if (pass_start) begin
        lane_line <= '0;
        lane_depth <= '0;
      end else if (second_half) begin
        lane_depth <= lane_depth + 8'd1;
        if (lane_depth == 8'd255)
          lane_line <= lane_line + 2'd1;
      end

      // sub-bands 0 and 2 with Q1 as it arrives, then 1 and 3
      next_hold <= {previous_word[47:36], previous_word[23:12]};
      lane_tag <= {current_hold[61:48], pair, second_half, lane_line, lane_depth};
      lane_fraction <= sigma[lane_line][4:0];
      if (second_half) begin
        lane0_current <= current_hold[23:12];
        lane0_previous_lo <= first_hold[23:12];
        lane0_previous_hi <= next_hold[11:0];
        lane1_current <= current_hold[47:36];
        lane1_previous_lo <= first_hold[47:36];
        lane1_previous_hi <= next_hold[23:12];
      end else begin
        lane0_current <= current_hold[11:0];
        lane0_previous_lo <= first_hold[11:0];
        lane0_previous_hi <= previous_word[11:0];
        lane1_current <= current_hold[35:24];
        lane1_previous_lo <= first_hold[35:24];
        lane1_previous_hi <= previous_word[35:24];
      end
    end
  end

  // sticky status, kept over a restart
  always_ff @(posedge clk or negedge flag_rst_n) begin
    if (!flag_rst_n) begin
      overrun <= 1'b0;
      line_length_error <= 1'b0;
    end else begin
      overrun <= (overrun && !clear_flags) || overrun_event;
      line_length_error <= (line_length_error && !clear_flags) || short_line || long_line || empty_line;
    end
  end

endmodule
