module octa_core #(
  parameter int LAGS = 13
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_sel,
  input  logic        ring_in,
  input  logic        link_clk,
  input  logic        link_valid,
  input  logic        link_start,
  input  logic [23:0] link_data,
  output logic        ring_out,
  output logic        link_stall,
  output logic [7:0]  map_data,
  output logic        map_valid
);

  // scan chain ends, stitched in the layout flow
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  assign scan_in = link_data[3:0];
  assign scan_out = 4'b0000;

  // clocks
  logic link_clk_mux;
  logic ring_clk_mux;
  logic corr_clk;
  logic lane_clk;
  logic map_clk;
  logic bist_clk;

  clock_mux u_link_clk_mux (
    .clk0    (link_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (link_clk_mux)
  );

  clock_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_clk_mux)
  );

  // resets
  logic core_rst_n;
  logic link_rst_n;
  logic ring_rst_n;
  logic core_stream_rst_n;
  logic link_stream_rst_n;
  logic stream_reset;
  logic stream_source_n;

  // test mode keeps the sequencer off the stream resets, so that rst_n alone controls them
  assign stream_source_n = rst_n && !(stream_reset && !test_mode);

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_link_rst_sync (
    .clk       (link_clk_mux),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk_mux),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_core_stream_rst_sync (
    .clk       (core_clk),
    .rst_n     (stream_source_n),
    .test_mode (test_mode),
    .rst_n_out (core_stream_rst_n)
  );

  reset_sync u_link_stream_rst_sync (
    .clk       (link_clk_mux),
    .rst_n     (stream_source_n),
    .test_mode (test_mode),
    .rst_n_out (link_stream_rst_n)
  );

  // restart sequencing
  logic link_restart_request;
  logic pixel_fifo_empty;
  logic core_stream_active;
  logic stall_hold;
  logic streaming;

  sync_bit u_stream_active_sync (
    .clk   (link_clk_mux),
    .rst_n (link_rst_n),
    .d     (core_stream_rst_n),
    .q     (core_stream_active)
  );

  reset_seq u_reset_seq (
    .clk                (link_clk_mux),
    .rst_n              (link_rst_n),
    .restart_request    (link_restart_request),
    .pixel_fifo_empty   (pixel_fifo_empty),
    .core_stream_active (core_stream_active),
    .stream_reset       (stream_reset),
    .stall_hold         (stall_hold),
    .streaming          (streaming)
  );

  // link receiver
  logic        link_clear_flags;
  logic        pixel_fifo_overflow;
  logic        pixel_ready;
  logic        pixel_valid;
  logic [47:0] pixel_data;
  logic        pixel_line_start;
  logic        pixel_line_empty;

  link_rx u_link_rx (
    .link_clk            (link_clk_mux),
    .link_rst_n          (link_stream_rst_n),
    .flag_rst_n          (link_rst_n),
    .link_valid          (link_valid),
    .link_start          (link_start),
    .link_data           (link_data),
    .stall_hold          (stall_hold),
    .clear_flags         (link_clear_flags),
    .link_stall          (link_stall),
    .pixel_fifo_empty    (pixel_fifo_empty),
    .pixel_fifo_overflow (pixel_fifo_overflow),
    .core_clk            (core_clk),
    .core_rst_n          (core_stream_rst_n),
    .pixel_ready         (pixel_ready),
    .pixel_valid         (pixel_valid),
    .pixel_data          (pixel_data),
    .pixel_line_start    (pixel_line_start),
    .pixel_line_empty    (pixel_line_empty)
  );

  // repeat buffers
  logic         write_valid;
  logic [1:0]   write_buffer;
  logic [1:0]   write_line;
  logic [7:0]   write_depth;
  logic [63:0]  write_word;
  logic [1:0]   current_buffer;
  logic [1:0]   previous_buffer;
  logic [1:0]   read_line;
  logic         current_read;
  logic [7:0]   current_depth;
  logic         previous_read;
  logic [7:0]   previous_depth;
  logic [61:0]  current_data;
  logic [61:0]  previous_data;
  logic         bist_en;
  logic         bist_req;
  logic         bist_write;
  logic [8:0]   bist_addr;
  logic [63:0]  bist_wdata64;
  logic [31:0]  bist_wdata32;
  logic [383:0] buffer_bist_rdata;
  logic [63:0]  map_bist_rdata;

  repeat_buffer u_buffers (
    .clk             (core_clk),
    .rst_n           (core_stream_rst_n),
    .capture_rst_n   (core_rst_n),
    .write_valid     (write_valid),
    .write_buffer    (write_buffer),
    .write_line      (write_line),
    .write_depth     (write_depth),
    .write_word      (write_word),
    .current_buffer  (current_buffer),
    .previous_buffer (previous_buffer),
    .read_line       (read_line),
    .current_read    (current_read),
    .current_depth   (current_depth),
    .previous_read   (previous_read),
    .previous_depth  (previous_depth),
    .current_data    (current_data),
    .previous_data   (previous_data),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata64),
    .bist_rdata      (buffer_bist_rdata)
  );

  // pass sequencer
  logic               corr_valid;
  logic               corr_line_start;
  logic               corr_line_end;
  logic [14:0]        corr_current;
  logic [14:0]        corr_previous;
  logic               hold_valid;
  logic [LAGS*36-1:0] hold_bank;
  logic               shift_valid;
  logic [10:0]        shift;
  logic               lane_valid;
  logic [26:0]        lane_tag;
  logic [4:0]         lane_fraction;
  logic [11:0]        lane0_current;
  logic [11:0]        lane0_previous_lo;
  logic [11:0]        lane0_previous_hi;
  logic [11:0]        lane1_current;
  logic [11:0]        lane1_previous_lo;
  logic [11:0]        lane1_previous_hi;
  logic               pixel_written;
  logic               readout_start;
  logic               readout_done;
  logic               corr_clock_enable;
  logic               lane_clock_enable;
  logic               map_clock_enable;
  logic               core_clear_flags;
  logic               overrun;
  logic               line_length_error;

  pass_ctrl #(
    .LAGS (LAGS)
  ) u_pass (
    .clk               (core_clk),
    .rst_n             (core_stream_rst_n),
    .flag_rst_n        (core_rst_n),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_data        (pixel_data),
    .pixel_line_start  (pixel_line_start),
    .pixel_line_empty  (pixel_line_empty),
    .write_valid       (write_valid),
    .write_buffer      (write_buffer),
    .write_line        (write_line),
    .write_depth       (write_depth),
    .write_word        (write_word),
    .current_buffer    (current_buffer),
    .previous_buffer   (previous_buffer),
    .read_line         (read_line),
    .current_read      (current_read),
    .current_depth     (current_depth),
    .previous_read     (previous_read),
    .previous_depth    (previous_depth),
    .current_data      (current_data),
    .previous_data     (previous_data),
    .corr_valid        (corr_valid),
    .corr_line_start   (corr_line_start),
    .corr_line_end     (corr_line_end),
    .corr_current      (corr_current),
    .corr_previous     (corr_previous),
    .corr_hold_valid   (hold_valid),
    .shift_valid       (shift_valid),
    .shift             (shift),
    .lane_valid        (lane_valid),
    .lane_tag          (lane_tag),
    .lane_fraction     (lane_fraction),
    .lane0_current     (lane0_current),
    .lane0_previous_lo (lane0_previous_lo),
    .lane0_previous_hi (lane0_previous_hi),
    .lane1_current     (lane1_current),
    .lane1_previous_lo (lane1_previous_lo),
    .lane1_previous_hi (lane1_previous_hi),
    .pixel_written     (pixel_written),
    .readout_start     (readout_start),
    .readout_done      (readout_done),
    .corr_clock_enable (corr_clock_enable),
    .lane_clock_enable (lane_clock_enable),
    .map_clock_enable  (map_clock_enable),
    .clear_flags       (core_clear_flags),
    .overrun           (overrun),
    .line_length_error (line_length_error)
  );

  // axial registrar
  clock_gate u_cg_corr (
    .clk         (core_clk),
    .enable      (corr_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  lag_correlator #(
    .LAGS (LAGS)
  ) u_corr (
    .clk         (corr_clk),
    .rst_n       (core_stream_rst_n),
    .in_valid    (corr_valid),
    .line_start  (corr_line_start),
    .line_end    (corr_line_end),
    .cur_sample  (corr_current),
    .prev_sample (corr_previous),
    .hold_valid  (hold_valid),
    .hold_bank   (hold_bank)
  );

  subpixel_fit #(
    .LAGS (LAGS)
  ) u_fit (
    .clk         (core_clk),
    .rst_n       (core_stream_rst_n),
    .start       (hold_valid),
    .hold_bank   (hold_bank),
    .shift_valid (shift_valid),
    .shift       (shift),
    .busy        ()
  );

  // decorrelation lanes, sub-bands 0 and 1 in lane 0, 2 and 3 in lane 1
  logic        term_valid;
  logic [26:0] term_tag;
  logic [12:0] lane0_term;
  logic [12:0] lane1_term;

  clock_gate u_cg_lane (
    .clk         (core_clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  decorr_lane #(
    .TAG_WIDTH (27)
  ) u_lane0 (
    .clk         (lane_clk),
    .rst_n       (core_stream_rst_n),
    .in_valid    (lane_valid),
    .in_tag      (lane_tag),
    .current     (lane0_current),
    .previous_lo (lane0_previous_lo),
    .previous_hi (lane0_previous_hi),
    .fraction    (lane_fraction),
    .out_valid   (term_valid),
    .out_tag     (term_tag),
    .term        (lane0_term)
  );

  // lane 1 runs in step with lane 0, which carries the tag
  decorr_lane #(
    .TAG_WIDTH (1)
  ) u_lane1 (
    .clk         (lane_clk),
    .rst_n       (core_stream_rst_n),
    .in_valid    (lane_valid),
    .in_tag      (1'b0),
    .current     (lane1_current),
    .previous_lo (lane1_previous_lo),
    .previous_hi (lane1_previous_hi),
    .fraction    (lane_fraction),
    .out_valid   (),
    .out_tag     (),
    .term        (lane1_term)
  );

  // map accumulator
  logic [13:0] core_noise_floor;
  logic [7:0]  map_byte;

  clock_gate u_cg_map (
    .clk         (core_clk),
    .enable      (map_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  map_accum u_map (
    .clk           (core_clk),
    .gated_clk     (map_clk),
    .rst_n         (core_stream_rst_n),
    .capture_rst_n (core_rst_n),
    .link_clk      (link_clk_mux),
    .link_rst_n    (link_stream_rst_n),
    .result_valid  (term_valid),
    .result_tag    (term_tag),
    .lane0_term    (lane0_term),
    .lane1_term    (lane1_term),
    .readout_start (readout_start),
    .noise_floor   (core_noise_floor),
    .pixel_written (pixel_written),
    .readout_done  (readout_done),
    .map_data      (map_byte),
    .map_valid     (map_valid),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata32),
    .bist_rdata    (map_bist_rdata)
  );

  assign map_data[7:4] = map_byte[7:4];
  assign map_data[3:0] = test_mode ? scan_out : map_byte[3:0];

  // control ring
  logic         bist_start_pulse;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic [447:0] bist_signature;
  logic         bist_hold_request;

  control_ring u_ring (
    .ring_clk             (ring_clk_mux),
    .ring_rst_n           (ring_rst_n),
    .ring_sel             (ring_sel),
    .ring_in              (ring_in),
    .ring_out             (ring_out),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .core_run             (),
    .core_soft_reset      (),
    .core_noise_floor     (core_noise_floor),
    .bist_start_pulse     (bist_start_pulse),
    .core_clear_flags     (core_clear_flags),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_busy            (bist_busy),
    .bist_hold_request    (bist_hold_request),
    .bist_signature       (bist_signature),
    .overrun              (overrun),
    .line_length_error    (line_length_error),
    .link_clk             (link_clk_mux),
    .link_rst_n           (link_rst_n),
    .link_restart_request (link_restart_request),
    .link_clear_flags     (link_clear_flags),
    .pixel_fifo_overflow  (pixel_fifo_overflow),
    .streaming            (streaming)
  );

  // memory bist
  logic bist_gate_enable;

  clock_gate u_cg_bist (
    .clk         (core_clk),
    .enable      (bist_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  mem_bist u_bist (
    .clk                  (core_clk),
    .gated_clk            (bist_clk),
    .rst_n                (core_rst_n),
    .start                (bist_start_pulse),
    .core_stream_in_reset (!core_stream_rst_n),
    .busy                 (bist_busy),
    .done                 (bist_done),
    .fail                 (bist_fail),
    .signature            (bist_signature),
    .hold_request         (bist_hold_request),
    .gate_enable          (bist_gate_enable),
    .bist_en              (bist_en),
    .bist_req             (bist_req),
    .bist_write           (bist_write),
    .bist_addr            (bist_addr),
    .bist_wdata64         (bist_wdata64),
    .bist_wdata32         (bist_wdata32),
    .buffer_rdata         (buffer_bist_rdata),
    .map_rdata            (map_bist_rdata)
  );

endmodule
